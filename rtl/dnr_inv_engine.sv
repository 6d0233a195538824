// Inverse 8-point HEVC transform of one row or column a cycle.
// Even and odd coefficients are first turned into shift-and-add product pairs, the pairs are summed
// into the even part E and the odd part O, and the butterfly E + O, E - O gives the eight outputs.
// The rounding offset rides in E, and the outputs are shifted right by SHIFT and either clipped to
// 16-bit signed (SATURATE = 1) or cut to OUT_BITS, whose range the data never leaves.
module dnr_inv_engine #(
  parameter int SHIFT = 7,
  parameter int OUT_BITS = 16,
  parameter bit SATURATE = 1'b1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                in_valid,
  input  logic [2:0]                          in_index,
  input  logic [8*dnr_pkg::COEF_BITS-1:0]     in_data,
  output logic                                out_valid,
  output logic [2:0]                          out_index,
  output logic [8*OUT_BITS-1:0]               out_data
);

  localparam int COEF_BITS = dnr_pkg::COEF_BITS;
  localparam int DC_BITS = COEF_BITS + 1;
  localparam int PAIR_BITS = COEF_BITS + 8;
  localparam int HALF_BITS = COEF_BITS + 9;
  localparam int SUM_BITS = COEF_BITS + 10;
  localparam logic signed [HALF_BITS-1:0] ROUND = HALF_BITS'(2 ** (SHIFT - 1));
  localparam logic signed [SUM_BITS-1:0] OUT_MAX = SUM_BITS'(2 ** (OUT_BITS - 1) - 1);
  localparam logic signed [SUM_BITS-1:0] OUT_MIN = -SUM_BITS'(2 ** (OUT_BITS - 1));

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

  // product pairs
  pair_t c [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      c[k] = PAIR_BITS'($signed(in_data[COEF_BITS*k +: COEF_BITS]));
    end
  end

  logic signed [DC_BITS-1:0] dc_sum_q [2];
  pair_t even_pair_q [2];
  pair_t odd_front_q [4];
  pair_t odd_back_q [4];

  always_ff @(posedge clk) begin
    dc_sum_q[0] <= DC_BITS'(c[0]) + DC_BITS'(c[4]);
    dc_sum_q[1] <= DC_BITS'(c[0]) - DC_BITS'(c[4]);

    even_pair_q[0] <= times83(c[2]) + times36(c[6]);
    even_pair_q[1] <= times36(c[2]) - times83(c[6]);

    odd_front_q[0] <= times89(c[1]) + times75(c[3]);
    odd_back_q[0] <= times50(c[5]) + times18(c[7]);
    odd_front_q[1] <= times75(c[1]) - times18(c[3]);
    odd_back_q[1] <= -times89(c[5]) - times50(c[7]);
    odd_front_q[2] <= times50(c[1]) - times89(c[3]);
    odd_back_q[2] <= times18(c[5]) + times75(c[7]);
    odd_front_q[3] <= times18(c[1]) - times50(c[3]);
    odd_back_q[3] <= times75(c[5]) - times89(c[7]);
  end

  // even and odd parts
  logic signed [HALF_BITS-1:0] dc_part [2];

  assign dc_part[0] = (HALF_BITS'(dc_sum_q[0]) <<< 6) + ROUND;
  assign dc_part[1] = (HALF_BITS'(dc_sum_q[1]) <<< 6) + ROUND;

  logic signed [HALF_BITS-1:0] even_q [4];
  logic signed [HALF_BITS-1:0] odd_q [4];

  always_ff @(posedge clk) begin
    even_q[0] <= dc_part[0] + HALF_BITS'(even_pair_q[0]);
    even_q[1] <= dc_part[1] + HALF_BITS'(even_pair_q[1]);
    even_q[2] <= dc_part[1] - HALF_BITS'(even_pair_q[1]);
    even_q[3] <= dc_part[0] - HALF_BITS'(even_pair_q[0]);
    for (int k = 0; k < 4; k++) begin
      odd_q[k] <= HALF_BITS'(odd_front_q[k]) + HALF_BITS'(odd_back_q[k]);
    end
  end

  // butterfly, shift and range
  logic signed [SUM_BITS-1:0] total [8];
  logic signed [SUM_BITS-1:0] shifted [8];
  logic signed [OUT_BITS-1:0] result [8];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total[k] = SUM_BITS'(even_q[k]) + SUM_BITS'(odd_q[k]);
      total[7-k] = SUM_BITS'(even_q[k]) - SUM_BITS'(odd_q[k]);
    end
    for (int k = 0; k < 8; k++) begin
      shifted[k] = total[k] >>> SHIFT;
      if (SATURATE && shifted[k] > OUT_MAX) begin
        result[k] = OUT_MAX[OUT_BITS-1:0];
      end else if (SATURATE && shifted[k] < OUT_MIN) begin
        result[k] = OUT_MIN[OUT_BITS-1:0];
      end else begin
        result[k] = shifted[k][OUT_BITS-1:0];
      end
    end
  end

  logic signed [OUT_BITS-1:0] result_q [8];

  always_ff @(posedge clk) begin
    result_q <= result;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      out_data[OUT_BITS*k +: OUT_BITS] = result_q[k];
    end
  end

endmodule
