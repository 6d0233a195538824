// Forward 8-point HEVC transform of one row or column a cycle. The butterfly splits the eight
// inputs into the sums e and differences o of mirrored pairs, and each output is a sum of
// shift-and-add constant products of e (even outputs) or o (odd outputs), kept in carry-save form
// across the second register. The last stage adds, rounds and shifts right by SHIFT, and without
// OUT_REG it leaves unregistered, for a transpose array that registers it.
module dnr_fwd_engine #(
  parameter int IN_BITS = 11,
  parameter int SHIFT = 4,
  parameter bit OUT_REG = 1'b1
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
  localparam int SUM_BITS = IN_BITS + 10;
  localparam logic [SUM_BITS-1:0] ROUND = SUM_BITS'(2 ** (SHIFT - 1));

  // control pipeline
  localparam int STAGES = OUT_REG ? 3 : 2;

  logic [STAGES-1:0] valid_pipe;
  logic [3*STAGES-1:0] index_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      index_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
      index_pipe <= {index_pipe[3*STAGES-4:0], in_index};
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_index = index_pipe[3*STAGES-1 -: 3];

  // butterfly
  logic signed [HALF_BITS-1:0] sample [8];
  logic [4*HALF_BITS-1:0] even;
  logic [4*HALF_BITS-1:0] odd;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sample[k] = HALF_BITS'($signed(in_data[IN_BITS*k +: IN_BITS]));
    end
    for (int k = 0; k < 4; k++) begin
      even[HALF_BITS*k +: HALF_BITS] = sample[k] + sample[7-k];
      odd[HALF_BITS*k +: HALF_BITS] = sample[k] - sample[7-k];
    end
  end

  logic [4*HALF_BITS-1:0] even_q;
  logic [4*HALF_BITS-1:0] odd_q;

  always_ff @(posedge clk) begin
    even_q <= even;
    odd_q <= odd;
  end

  // constant products, one carry-save pair an output
  logic [SUM_BITS-1:0] partial_sum [8];
  logic [SUM_BITS-1:0] partial_carry [8];
  logic [SUM_BITS-1:0] bias [8];

  dnr_product_sum #(.IN_BITS(HALF_BITS), .WIDTH(SUM_BITS), .COEF0(1), .COEF1(1), .COEF2(1), .COEF3(1))
    u_out0 (.in_data(even_q), .sum(partial_sum[0]), .carry(partial_carry[0]), .bias(bias[0]));
  dnr_product_sum #(.IN_BITS(HALF_BITS), .WIDTH(SUM_BITS), .COEF0(83), .COEF1(36), .COEF2(-36), .COEF3(-83))
    u_out2 (.in_data(even_q), .sum(partial_sum[2]), .carry(partial_carry[2]), .bias(bias[2]));
  dnr_product_sum #(.IN_BITS(HALF_BITS), .WIDTH(SUM_BITS), .COEF0(1), .COEF1(-1), .COEF2(-1), .COEF3(1))
    u_out4 (.in_data(even_q), .sum(partial_sum[4]), .carry(partial_carry[4]), .bias(bias[4]));
  dnr_product_sum #(.IN_BITS(HALF_BITS), .WIDTH(SUM_BITS), .COEF0(36), .COEF1(-83), .COEF2(83), .COEF3(-36))
    u_out6 (.in_data(even_q), .sum(partial_sum[6]), .carry(partial_carry[6]), .bias(bias[6]));

  dnr_product_sum #(.IN_BITS(HALF_BITS), .WIDTH(SUM_BITS), .COEF0(89), .COEF1(75), .COEF2(50), .COEF3(18))
    u_out1 (.in_data(odd_q), .sum(partial_sum[1]), .carry(partial_carry[1]), .bias(bias[1]));
  dnr_product_sum #(.IN_BITS(HALF_BITS), .WIDTH(SUM_BITS), .COEF0(75), .COEF1(-18), .COEF2(-89), .COEF3(-50))
    u_out3 (.in_data(odd_q), .sum(partial_sum[3]), .carry(partial_carry[3]), .bias(bias[3]));
  dnr_product_sum #(.IN_BITS(HALF_BITS), .WIDTH(SUM_BITS), .COEF0(50), .COEF1(-89), .COEF2(18), .COEF3(75))
    u_out5 (.in_data(odd_q), .sum(partial_sum[5]), .carry(partial_carry[5]), .bias(bias[5]));
  dnr_product_sum #(.IN_BITS(HALF_BITS), .WIDTH(SUM_BITS), .COEF0(18), .COEF1(-50), .COEF2(75), .COEF3(-89))
    u_out7 (.in_data(odd_q), .sum(partial_sum[7]), .carry(partial_carry[7]), .bias(bias[7]));

  logic [SUM_BITS-1:0] partial_sum_q [8];
  logic [SUM_BITS-1:0] partial_carry_q [8];

  always_ff @(posedge clk) begin
    partial_sum_q <= partial_sum;
    partial_carry_q <= partial_carry;
  end

  // final sum, rounding and shift
  // Outputs 0 and 4 carry their common factor 64 to this stage, which keeps six constant
  // low bits out of the carry-save register.
  logic signed [SUM_BITS-1:0] total [8];
  logic signed [COEF_BITS-1:0] coef [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (k % 4 == 0) begin
        total[k] = ((partial_sum_q[k] + partial_carry_q[k] + bias[k]) <<< 6) + ROUND;
      end else begin
        total[k] = partial_sum_q[k] + partial_carry_q[k] + (bias[k] + ROUND);
      end
      coef[k] = COEF_BITS'(total[k] >>> SHIFT);
    end
  end

  // output
  if (OUT_REG) begin : g_out_reg
    logic signed [COEF_BITS-1:0] coef_q [8];

    always_ff @(posedge clk) begin
      coef_q <= coef;
    end

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        out_data[COEF_BITS*k +: COEF_BITS] = coef_q[k];
      end
    end
  end else begin : g_out_direct
    always_comb begin
      for (int k = 0; k < 8; k++) begin
        out_data[COEF_BITS*k +: COEF_BITS] = coef[k];
      end
    end
  end

endmodule
