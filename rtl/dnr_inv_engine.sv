// Inverse 8-point HEVC transform of one row or column a cycle. The even part E (coefficients 0, 2,
// 4, 6) and the odd part O (1, 3, 5, 7) of each output pair are built as shift-and-add constant
// products in carry-save form, the second stage adds them into E + O and E - O with the rounding
// offset, and the third shifts right and clips to OUT_BITS (SATURATE) or cuts to it. Without
// OUT_REG the result leaves unregistered, for a transpose array that registers it.
module dnr_inv_engine #(
  parameter int SHIFT = 7,
  parameter int OUT_BITS = 16,
  parameter bit SATURATE = 1'b1,
  parameter bit OUT_REG = 1'b1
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
  localparam int SUM_BITS = COEF_BITS + 10;
  localparam logic [SUM_BITS-1:0] ROUND = SUM_BITS'(2 ** (SHIFT - 1));
  localparam logic signed [SUM_BITS-1:0] OUT_MAX = SUM_BITS'(2 ** (OUT_BITS - 1) - 1);
  localparam logic signed [SUM_BITS-1:0] OUT_MIN = -SUM_BITS'(2 ** (OUT_BITS - 1));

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

  // even and odd coefficients
  logic [4*COEF_BITS-1:0] even_coef;
  logic [4*COEF_BITS-1:0] odd_coef;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      even_coef[COEF_BITS*k +: COEF_BITS] = in_data[COEF_BITS*(2*k) +: COEF_BITS];
      odd_coef[COEF_BITS*k +: COEF_BITS] = in_data[COEF_BITS*(2*k+1) +: COEF_BITS];
    end
  end

  // constant products, carry-save pairs of E0..E3 and O0..O3
  logic [SUM_BITS-1:0] even_sum [4];
  logic [SUM_BITS-1:0] even_carry [4];
  logic [SUM_BITS-1:0] even_bias [4];
  logic [SUM_BITS-1:0] odd_sum [4];
  logic [SUM_BITS-1:0] odd_carry [4];
  logic [SUM_BITS-1:0] odd_bias [4];

  dnr_product_sum #(.IN_BITS(COEF_BITS), .WIDTH(SUM_BITS), .COEF0(64), .COEF1(83), .COEF2(64), .COEF3(36))
    u_even0 (.in_data(even_coef), .sum(even_sum[0]), .carry(even_carry[0]), .bias(even_bias[0]));
  dnr_product_sum #(.IN_BITS(COEF_BITS), .WIDTH(SUM_BITS), .COEF0(64), .COEF1(36), .COEF2(-64), .COEF3(-83))
    u_even1 (.in_data(even_coef), .sum(even_sum[1]), .carry(even_carry[1]), .bias(even_bias[1]));
  dnr_product_sum #(.IN_BITS(COEF_BITS), .WIDTH(SUM_BITS), .COEF0(64), .COEF1(-36), .COEF2(-64), .COEF3(83))
    u_even2 (.in_data(even_coef), .sum(even_sum[2]), .carry(even_carry[2]), .bias(even_bias[2]));
  dnr_product_sum #(.IN_BITS(COEF_BITS), .WIDTH(SUM_BITS), .COEF0(64), .COEF1(-83), .COEF2(64), .COEF3(-36))
    u_even3 (.in_data(even_coef), .sum(even_sum[3]), .carry(even_carry[3]), .bias(even_bias[3]));

  dnr_product_sum #(.IN_BITS(COEF_BITS), .WIDTH(SUM_BITS), .COEF0(89), .COEF1(75), .COEF2(50), .COEF3(18))
    u_odd0 (.in_data(odd_coef), .sum(odd_sum[0]), .carry(odd_carry[0]), .bias(odd_bias[0]));
  dnr_product_sum #(.IN_BITS(COEF_BITS), .WIDTH(SUM_BITS), .COEF0(75), .COEF1(-18), .COEF2(-89), .COEF3(-50))
    u_odd1 (.in_data(odd_coef), .sum(odd_sum[1]), .carry(odd_carry[1]), .bias(odd_bias[1]));
  dnr_product_sum #(.IN_BITS(COEF_BITS), .WIDTH(SUM_BITS), .COEF0(50), .COEF1(-89), .COEF2(18), .COEF3(75))
    u_odd2 (.in_data(odd_coef), .sum(odd_sum[2]), .carry(odd_carry[2]), .bias(odd_bias[2]));
  dnr_product_sum #(.IN_BITS(COEF_BITS), .WIDTH(SUM_BITS), .COEF0(18), .COEF1(-50), .COEF2(75), .COEF3(-89))
    u_odd3 (.in_data(odd_coef), .sum(odd_sum[3]), .carry(odd_carry[3]), .bias(odd_bias[3]));

  // These registers and total_q are packed, so that synthesis and sign-off's RTL reader give
  // each bit the same name (even_sum_q[57]). Unpacked, the register check had to pair them by
  // function, and in the column engine it failed to pair some carry-save bits.
  logic [3:0][SUM_BITS-1:0] even_sum_q;
  logic [3:0][SUM_BITS-1:0] even_carry_q;
  logic [3:0][SUM_BITS-1:0] odd_sum_q;
  logic [3:0][SUM_BITS-1:0] odd_carry_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      even_sum_q[k] <= even_sum[k];
      even_carry_q[k] <= even_carry[k];
      odd_sum_q[k] <= odd_sum[k];
      odd_carry_q[k] <= odd_carry[k];
    end
  end

  // output pairs E + O and E - O
  logic signed [SUM_BITS-1:0] total [8];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total[k] = even_sum_q[k] + even_carry_q[k] + odd_sum_q[k] + odd_carry_q[k]
               + (even_bias[k] + odd_bias[k] + ROUND);
      total[7-k] = even_sum_q[k] + even_carry_q[k] - odd_sum_q[k] - odd_carry_q[k]
                 + (even_bias[k] - odd_bias[k] + ROUND);
    end
  end

  logic [7:0][SUM_BITS-1:0] total_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      total_q[k] <= total[k];
    end
  end

  // shift and range
  logic signed [SUM_BITS-1:0] shifted [8];
  logic signed [OUT_BITS-1:0] result [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      shifted[k] = $signed(total_q[k]) >>> SHIFT;
      if (SATURATE && shifted[k] > OUT_MAX) begin
        result[k] = OUT_MAX[OUT_BITS-1:0];
      end else if (SATURATE && shifted[k] < OUT_MIN) begin
        result[k] = OUT_MIN[OUT_BITS-1:0];
      end else begin
        result[k] = shifted[k][OUT_BITS-1:0];
      end
    end
  end

  // output
  if (OUT_REG) begin : g_out_reg
    logic signed [OUT_BITS-1:0] result_q [8];

    always_ff @(posedge clk) begin
      result_q <= result;
    end

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        out_data[OUT_BITS*k +: OUT_BITS] = result_q[k];
      end
    end
  end else begin : g_out_direct
    always_comb begin
      for (int k = 0; k < 8; k++) begin
        out_data[OUT_BITS*k +: OUT_BITS] = result[k];
      end
    end
  end

endmodule
