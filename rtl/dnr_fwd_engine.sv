// Forward 8-point HEVC transform of one row or column a cycle.
// The butterfly splits the eight inputs into even and odd halves, each output is then a sum of
// shift-and-add constant products, and the sum is rounded and shifted right by SHIFT.
// Registers sit after the butterfly, after the product pairs and after the final sum.
module dnr_fwd_engine #(
  parameter int IN_BITS = 11,
  parameter int SHIFT = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                in_valid,
  input  logic [2:0]                          in_index,
  input  logic [8*IN_BITS-1:0]                in_data,
  output logic                                out_valid,
  output logic [2:0]                          out_index,
  output logic [8*dnr_pkg::COEF_BITS-1:0]     out_data
);

  localparam int COEF_BITS = dnr_pkg::COEF_BITS;
  localparam int HALF_BITS = IN_BITS + 1;
  localparam int QUARTER_BITS = IN_BITS + 2;
  localparam int DC_BITS = IN_BITS + 3;
  localparam int PAIR_BITS = IN_BITS + 9;
  localparam int SUM_BITS = IN_BITS + 10;
  localparam logic signed [SUM_BITS-1:0] ROUND = SUM_BITS'(2 ** (SHIFT - 1));

  typedef logic signed [PAIR_BITS-1:0] pair_t;

  function automatic pair_t times18(input pair_t v);
    return (v <<< 4) + (v <<< 1);
  endfunction

  function automatic pair_t times36(input pair_t v);
    return (v <<< 5) + (v <<< 2);
  endfunction

  function automatic pair_t times50(input pair_t v);
    return (v <<< 5) + (v <<< 4) + (v <<< 1);
  endfunction

  function automatic pair_t times75(input pair_t v);
    return (v <<< 6) + (v <<< 3) + (v <<< 1) + v;
  endfunction

  function automatic pair_t times83(input pair_t v);
    return (v <<< 6) + (v <<< 4) + (v <<< 1) + v;
  endfunction

  function automatic pair_t times89(input pair_t v);
    return (v <<< 6) + (v <<< 4) + (v <<< 3) + v;
  endfunction

  // control pipeline
  logic [2:0] valid_pipe;
  logic [8:0] index_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      index_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
      index_pipe <= {index_pipe[5:0], in_index};
    end
  end

  assign out_valid = valid_pipe[2];
  assign out_index = index_pipe[8:6];

  // butterfly
  logic signed [IN_BITS-1:0] sample [8];
  logic signed [HALF_BITS-1:0] even [4];
  logic signed [HALF_BITS-1:0] odd [4];
  logic signed [QUARTER_BITS-1:0] even_even [2];
  logic signed [QUARTER_BITS-1:0] even_odd [2];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sample[k] = in_data[IN_BITS*k +: IN_BITS];
    end
    for (int k = 0; k < 4; k++) begin
      even[k] = HALF_BITS'(sample[k]) + HALF_BITS'(sample[7-k]);
      odd[k] = HALF_BITS'(sample[k]) - HALF_BITS'(sample[7-k]);
    end
    even_even[0] = QUARTER_BITS'(even[0]) + QUARTER_BITS'(even[3]);
    even_even[1] = QUARTER_BITS'(even[1]) + QUARTER_BITS'(even[2]);
    even_odd[0] = QUARTER_BITS'(even[0]) - QUARTER_BITS'(even[3]);
    even_odd[1] = QUARTER_BITS'(even[1]) - QUARTER_BITS'(even[2]);
  end

  logic signed [QUARTER_BITS-1:0] even_even_q [2];
  logic signed [QUARTER_BITS-1:0] even_odd_q [2];
  logic signed [HALF_BITS-1:0] odd_q [4];

  always_ff @(posedge clk) begin
    even_even_q <= even_even;
    even_odd_q <= even_odd;
    odd_q <= odd;
  end

  // product pairs
  pair_t eo0, eo1;
  pair_t o0, o1, o2, o3;

  assign eo0 = PAIR_BITS'(even_odd_q[0]);
  assign eo1 = PAIR_BITS'(even_odd_q[1]);
  assign o0 = PAIR_BITS'(odd_q[0]);
  assign o1 = PAIR_BITS'(odd_q[1]);
  assign o2 = PAIR_BITS'(odd_q[2]);
  assign o3 = PAIR_BITS'(odd_q[3]);

  logic signed [DC_BITS-1:0] dc_sum_q [2];
  pair_t even_pair_q [2];
  pair_t odd_front_q [4];
  pair_t odd_back_q [4];

  always_ff @(posedge clk) begin
    dc_sum_q[0] <= DC_BITS'(even_even_q[0]) + DC_BITS'(even_even_q[1]);
    dc_sum_q[1] <= DC_BITS'(even_even_q[0]) - DC_BITS'(even_even_q[1]);

    even_pair_q[0] <= times83(eo0) + times36(eo1);
    even_pair_q[1] <= times36(eo0) - times83(eo1);

    odd_front_q[0] <= times89(o0) + times75(o1);
    odd_back_q[0] <= times50(o2) + times18(o3);
    odd_front_q[1] <= times75(o0) - times18(o1);
    odd_back_q[1] <= -times89(o2) - times50(o3);
    odd_front_q[2] <= times50(o0) - times89(o1);
    odd_back_q[2] <= times18(o2) + times75(o3);
    odd_front_q[3] <= times18(o0) - times50(o1);
    odd_back_q[3] <= times75(o2) - times89(o3);
  end

  // final sums, rounding and shift
  logic signed [SUM_BITS-1:0] total [8];

  always_comb begin
    total[0] = (SUM_BITS'(dc_sum_q[0]) <<< 6) + ROUND;
    total[4] = (SUM_BITS'(dc_sum_q[1]) <<< 6) + ROUND;
    total[2] = SUM_BITS'(even_pair_q[0]) + ROUND;
    total[6] = SUM_BITS'(even_pair_q[1]) + ROUND;
    for (int k = 0; k < 4; k++) begin
      total[2*k+1] = SUM_BITS'(odd_front_q[k]) + SUM_BITS'(odd_back_q[k]) + ROUND;
    end
  end

  logic signed [COEF_BITS-1:0] coef_q [8];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      coef_q[k] <= COEF_BITS'(total[k] >>> SHIFT);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      out_data[COEF_BITS*k +: COEF_BITS] = coef_q[k];
    end
  end

endmodule
