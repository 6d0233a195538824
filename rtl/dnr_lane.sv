// A window enters the transform lane one row a cycle and leaves as weighted rows w*x, in the same
// order and LANE_LATENCY cycles later. After an input register the window passes the forward row
// and column engines around a flop transpose, threshold and count, and the inverse column and row
// engines around a second transpose. All state moves with the windows, so the clock may stop between
// windows as long as it runs from the edge that takes a window's row 0 in to the edge after its
// row 7 has left.
module dnr_lane (
  // clock and reset
  input  logic                                   clk,
  input  logic                                   rst_n,

  // window in
  input  logic                                   in_valid,
  input  logic                                   in_first,
  input  logic [8*dnr_pkg::SAMPLE_BITS-1:0]      in_row,
  input  logic [dnr_pkg::THRESHOLD_BITS-1:0]     in_threshold,

  // weighted rows out
  output logic                                   out_valid,
  output logic                                   out_first,
  output logic [8*dnr_pkg::WX_BITS-1:0]          out_wx,
  output logic [dnr_pkg::WEIGHT_BITS-1:0]        out_weight,

  // survivor count of each window
  output logic [5:0]                             count,
  output logic                                   count_done,

  // scan, read only by the chains stitched into the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                   scan_en,
  input  logic [4:0]                             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]                             scan_out
);

  import dnr_pkg::*;

  // register budget
  // The row engines in front of the transposes leave their last register to the transpose array,
  // which in turn adds one at its output edge. The input register adds one more.
  localparam int INPUT_STAGES = 1;
  localparam int ENGINE_STAGES = 3;
  localparam int TRANSPOSE_STAGES = 8;
  localparam int PIPELINE_DEPTH = INPUT_STAGES + 4 * ENGINE_STAGES + 2 * TRANSPOSE_STAGES + 2;

  if (PIPELINE_DEPTH != LANE_LATENCY) begin : g_latency_mismatch
    $error("dnr_lane: pipeline depth %0d differs from LANE_LATENCY", PIPELINE_DEPTH);
  end

  assign scan_out = '0;

  // input register
  // The lane is hardened as a level of its own, so its inputs meet flops before any logic and the
  // path from the fetch's output flops stays a plain wire across the boundary.
  logic                        window_valid;
  logic                        window_first;
  logic [8*SAMPLE_BITS-1:0]    window_row;
  logic [THRESHOLD_BITS-1:0]   window_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_first <= 1'b0;
    end else begin
      window_valid <= in_valid;
      window_first <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    window_row <= in_row;
    window_threshold <= in_threshold;
  end

  // row index
  logic [2:0] next_index;
  logic [2:0] in_index;

  assign in_index = window_first ? 3'd0 : next_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= '0;
    end else if (window_valid) begin
      next_index <= in_index + 3'd1;
    end
  end

  // forward rows
  localparam int ROW_IN_BITS = SAMPLE_BITS + 1;

  logic [8*ROW_IN_BITS-1:0] row_samples;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_samples[ROW_IN_BITS*k +: ROW_IN_BITS] = {1'b0, window_row[SAMPLE_BITS*k +: SAMPLE_BITS]};
    end
  end

  logic fwd_row_valid;
  logic [2:0] fwd_row_index;
  logic [8*COEF_BITS-1:0] fwd_row_data;

  dnr_fwd_engine #(
    .IN_BITS (ROW_IN_BITS),
    .SHIFT   (4),
    .OUT_REG (1'b0)
  ) u_fwd_row (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (window_valid),
    .in_index  (in_index),
    .in_data   (row_samples),
    .out_valid (fwd_row_valid),
    .out_index (fwd_row_index),
    .out_data  (fwd_row_data)
  );

  logic fwd_turn_valid;
  logic [2:0] fwd_turn_index;
  logic [8*COEF_BITS-1:0] fwd_turn_data;

  dnr_transpose #(
    .WIDTH (COEF_BITS)
  ) u_fwd_transpose (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fwd_row_valid),
    .in_index  (fwd_row_index),
    .in_data   (fwd_row_data),
    .out_valid (fwd_turn_valid),
    .out_index (fwd_turn_index),
    .out_data  (fwd_turn_data)
  );

  // forward columns
  logic fwd_col_valid;
  logic [2:0] fwd_col_index;
  logic [8*COEF_BITS-1:0] fwd_col_data;

  dnr_fwd_engine #(
    .IN_BITS (COEF_BITS),
    .SHIFT   (9),
    .OUT_REG (1'b1)
  ) u_fwd_col (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fwd_turn_valid),
    .in_index  (fwd_turn_index),
    .in_data   (fwd_turn_data),
    .out_valid (fwd_col_valid),
    .out_index (fwd_col_index),
    .out_data  (fwd_col_data)
  );

  // threshold and count
  logic kept_valid;
  logic [2:0] kept_index;
  logic [8*COEF_BITS-1:0] kept_data;
  logic [WEIGHT_BITS-1:0] weight;

  dnr_threshold_count u_threshold (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (window_valid && window_first),
    .load_threshold (window_threshold),
    .in_valid       (fwd_col_valid),
    .in_index       (fwd_col_index),
    .in_data        (fwd_col_data),
    .out_valid      (kept_valid),
    .out_index      (kept_index),
    .out_data       (kept_data),
    .weight         (weight),
    .count          (count),
    .count_done     (count_done)
  );

  // inverse columns
  logic inv_col_valid;
  logic [2:0] inv_col_index;
  logic [8*COEF_BITS-1:0] inv_col_data;

  dnr_inv_engine #(
    .SHIFT    (7),
    .OUT_BITS (COEF_BITS),
    .SATURATE (1'b1),
    .OUT_REG  (1'b0)
  ) u_inv_col (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (kept_valid),
    .in_index  (kept_index),
    .in_data   (kept_data),
    .out_valid (inv_col_valid),
    .out_index (inv_col_index),
    .out_data  (inv_col_data)
  );

  logic inv_turn_valid;
  logic [2:0] inv_turn_index;
  logic [8*COEF_BITS-1:0] inv_turn_data;

  dnr_transpose #(
    .WIDTH (COEF_BITS)
  ) u_inv_transpose (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (inv_col_valid),
    .in_index  (inv_col_index),
    .in_data   (inv_col_data),
    .out_valid (inv_turn_valid),
    .out_index (inv_turn_index),
    .out_data  (inv_turn_data)
  );

  // inverse rows
  logic inv_row_valid;
  logic [2:0] inv_row_index;
  logic [8*RECON_BITS-1:0] inv_row_data;

  dnr_inv_engine #(
    .SHIFT    (10),
    .OUT_BITS (RECON_BITS),
    .SATURATE (1'b0),
    .OUT_REG  (1'b1)
  ) u_inv_row (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (inv_turn_valid),
    .in_index  (inv_turn_index),
    .in_data   (inv_turn_data),
    .out_valid (inv_row_valid),
    .out_index (inv_row_index),
    .out_data  (inv_row_data)
  );

  // weighting
  // The weight is taken when row 0 is one register short of the multiply, two cycles after it
  // left the second transpose.
  logic [1:0] weight_take_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_take_pipe <= '0;
    end else begin
      weight_take_pipe <= {weight_take_pipe[0], inv_turn_valid && inv_turn_index == 3'd0};
    end
  end

  dnr_weight_mul u_weight (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (inv_row_valid),
    .in_index    (inv_row_index),
    .in_data     (inv_row_data),
    .weight_take (weight_take_pipe[1]),
    .weight      (weight),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_wx      (out_wx),
    .out_weight  (out_weight)
  );

endmodule
