// Mutant 110 against the design: one release lane with both inverse transposes side by side
module mutant_110_miter (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                in_valid,
  input  logic                                in_first,
  input  logic [8*dnr_pkg::SAMPLE_BITS-1:0]   in_row,
  input  logic [dnr_pkg::THRESHOLD_BITS-1:0]  in_threshold,
  input  logic [8*dnr_pkg::COEF_BITS-1:0]     inverse_data
);

  localparam int STATE_BITS = 72 * dnr_pkg::COEF_BITS + 9;

  // reset in the first cycle, free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // lane
  logic                               forward_read_valid;
  logic [2:0]                         forward_read_index;
  logic                               inverse_in_valid;
  logic [2:0]                         inverse_in_index;
  logic                               mutant_out_valid;
  logic [2:0]                         mutant_out_index;
  logic [8*dnr_pkg::COEF_BITS-1:0]    mutant_out_data;
  logic [STATE_BITS-1:0]              design_state;
  logic [STATE_BITS-1:0]              mutant_state;

  dnr_lane_dual u_lane (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .in_valid                 (in_valid),
    .in_first                 (in_first),
    .in_row                   (in_row),
    .in_threshold             (in_threshold),
    .out_valid                (),
    .out_first                (),
    .out_wx                   (),
    .out_weight               (),
    .survivors                (),
    .survivors_valid          (),
    .inverse_data             (inverse_data),
    .probe_forward_read_valid (forward_read_valid),
    .probe_forward_read_index (forward_read_index),
    .probe_inverse_in_valid   (inverse_in_valid),
    .probe_inverse_in_index   (inverse_in_index),
    .probe_mutant_out_valid   (mutant_out_valid),
    .probe_mutant_out_index   (mutant_out_index),
    .probe_mutant_out_data    (mutant_out_data),
    .probe_design_state       (design_state),
    .probe_mutant_state       (mutant_state)
  );

  // Both transposes stand for the one instance of the mutated design, so they power up alike.
  always_comb begin
    if (!started) begin
      assume (design_state == mutant_state);
    end
  end

  // claim and invariants
  // The state holds the output registers, so equal state is equal outputs. The forward transpose's
  // read index rests at 0 between windows, and the lane carries that to the inverse transpose's input.
  always_comb begin
    if (started) begin
      assert (forward_read_valid || forward_read_index == 3'd0);
      assert (inverse_in_valid || inverse_in_index == 3'd0);
      assert (design_state == mutant_state);
    end
  end

`ifdef COVER
  // windows through the mutant's transpose
  logic [1:0] windows_out = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (started && !rst_n) begin
      reset_seen <= 1'b1;
      windows_out <= '0;
    end else if (mutant_out_valid && mutant_out_index == 3'd7 && windows_out != 2'd3) begin
      windows_out <= windows_out + 2'd1;
    end
  end

  always_comb begin
    cover (started && inverse_in_valid && inverse_in_index == 3'd7);
    cover (windows_out == 2'd2);
    cover (reset_seen && windows_out == 2'd1);
  end
`endif

endmodule
