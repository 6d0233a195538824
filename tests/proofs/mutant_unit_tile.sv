// Lane combine and tile in the environment that the design gives them, for tools/mutant_unit_equiv.sh
module unit_environment #(
  parameter int LANES = dnr_pkg::LANES
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // requests
  input  logic                              start_request,
  input  logic [9:0]                        width_request,
  input  logic                              issue_request,
  input  logic                              lane_valid,

  // rows taken by the tile
  input  logic                              upd_valid,
  input  logic [2:0]                        upd_row,

  // lane combine inputs
  output logic                              stripe_start,
  output logic [9:0]                        stripe_width,
  output logic                              batch_issue,
  output logic                              batch_last,
  output logic [6:0]                        batch_index,
  output logic [LANES-1:0]                  lane_out_valid,
  output logic [LANES-1:0]                  lane_out_first
);

  // width as the window fetch clamps it
  always_comb begin
    stripe_width = {width_request[9:3], 3'b000};
    if (stripe_width == 10'd0) begin
      stripe_width = 10'd8;
    end else if (stripe_width > 10'd768) begin
      stripe_width = 10'd768;
    end
  end

  // batches in flight
  // A stripe starts only while no batch is outstanding, as the window fetch starts one only
  // while stripe_busy is low. Issues wait for the first stripe after a reset and stop at eight
  // outstanding, below the FIFO overflow that the lane combine refuses.
  logic        batch_end;
  logic [3:0]  outstanding;
  logic        started;

  assign batch_end = upd_valid && upd_row == 3'd7;
  assign stripe_start = start_request && outstanding == '0;
  assign batch_issue = issue_request && started && !stripe_start && outstanding < 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      started <= 1'b0;
    end else begin
      outstanding <= outstanding + 4'(batch_issue) - 4'(batch_end);
      if (stripe_start) begin
        started <= 1'b1;
      end
    end
  end

  // batch order
  // The last flag follows the batch count of the store's own rule, which its assertions check.
  logic [9:0] width;
  logic [7:0] last_index;
  logic [7:0] issue_index;

  always_ff @(posedge clk) begin
    if (stripe_start) begin
      width <= stripe_width;
    end
  end

  assign last_index = 8'(({1'b0, width[9:1]} - 10'd4) >> 1);
  assign batch_last = issue_index == last_index;
  assign batch_index = issue_index[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      issue_index <= '0;
    end else if (batch_issue) begin
      issue_index <= batch_last ? 8'd0 : issue_index + 8'd1;
    end
  end

  // lane rows, eight a batch in order and in lockstep
  logic [2:0]       lane_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_row <= '0;
    end else if (upd_valid) begin
      lane_row <= lane_row + 3'd1;
    end
  end

  assign lane_out_valid = {LANES{lane_valid}};
  assign lane_out_first = {LANES{lane_row == 3'd0}};

endmodule

// Lane combine and accumulation tile as the design drives and reads them
module unit #(
  parameter int LANES = dnr_pkg::LANES
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // stripe and batch requests
  input  logic                              start_request,
  input  logic [9:0]                        width_request,
  input  logic                              issue_request,
  input  logic [11:0]                       batch_r0,
  input  logic [2:0]                        batch_windows,

  // lane rows
  input  logic                              lane_valid,
  input  logic [LANES-1:0][151:0]           lane_out_wx,
  input  logic [LANES-1:0][6:0]             lane_out_weight,

  // store fills
  output logic                              fill_take,
  output logic [2:0]                        fill_row,
  output logic [11:0]                       fill_r0,
  output logic [6:0]                        fill_index,
  input  logic [(2*LANES+6)*34-1:0]         fill_sums,
  output logic [7:0]                        core_max_latency,

  // drains
  output logic                              norm_drain_valid,
  output logic                              norm_drain_row,
  output logic [11:0]                       norm_drain_r0,
  output logic [9:0]                        norm_drain_col,
  output logic [3:0]                        norm_drain_count,
  output logic [(2*LANES+6)*34-1:0]         norm_drain_sums,
  output logic                              carry_drain_valid,
  output logic [2:0]                        carry_drain_row,
  output logic [11:0]                       carry_drain_r0,
  output logic [6:0]                        carry_drain_index,
  output logic [3:0]                        carry_drain_count,
  output logic [(2*LANES+6)*34-1:0]         carry_drain_sums
);

  localparam int SPAN = 2 * LANES + 6;

  // environment
  logic             stripe_start;
  logic [9:0]       stripe_width;
  logic             batch_issue;
  logic             batch_last;
  logic [6:0]       batch_index;
  logic [LANES-1:0] lane_out_valid;
  logic [LANES-1:0] lane_out_first;
  logic             upd_valid;
  logic [2:0]       upd_row;

  unit_environment #(.LANES(LANES)) u_environment (.*);

  // lane combine and tile
  logic [7:0]         upd_row_select;
  logic [15:0]        upd_first;
  logic [15:0][33:0]  upd_fill;
  logic [15:0][33:0]  upd_contrib;
  logic [3:0]         upd_base;
  logic [11:0]        upd_r0;
  logic [6:0]         upd_index;
  logic [9:0]         upd_col;
  logic [3:0]         upd_count;
  logic [SPAN*34-1:0] norm_sums;
  logic [SPAN*34-1:0] carry_sums;

  dnr_lane_combine #(.LANES(LANES)) u_lane_combine (
    .clk              (clk),
    .rst_n            (rst_n),
    .stripe_start     (stripe_start),
    .stripe_width     (stripe_width),
    .batch_issue      (batch_issue),
    .batch_r0         (batch_r0),
    .batch_index      (batch_index),
    .batch_last       (batch_last),
    .batch_windows    (batch_windows),
    .lane_out_valid   (lane_out_valid),
    .lane_out_first   (lane_out_first),
    .lane_out_wx      (lane_out_wx),
    .lane_out_weight  (lane_out_weight),
    .fill_take        (fill_take),
    .fill_row         (fill_row),
    .fill_r0          (fill_r0),
    .fill_index       (fill_index),
    .fill_sums        (fill_sums),
    .upd_valid        (upd_valid),
    .upd_row          (upd_row),
    .upd_row_select   (upd_row_select),
    .upd_first        (upd_first),
    .upd_fill         (upd_fill),
    .upd_contrib      (upd_contrib),
    .upd_base         (upd_base),
    .upd_r0           (upd_r0),
    .upd_index        (upd_index),
    .upd_col          (upd_col),
    .upd_count        (upd_count),
    .core_max_latency (core_max_latency)
  );

  dnr_acc_tile #(.LANES(LANES)) u_acc_tile (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .upd_valid         (upd_valid),
    .upd_row           (upd_row),
    .upd_row_select    (upd_row_select),
    .upd_first         (upd_first),
    .upd_fill          (upd_fill),
    .upd_contrib       (upd_contrib),
    .upd_base          (upd_base),
    .upd_r0            (upd_r0),
    .upd_index         (upd_index),
    .upd_col           (upd_col),
    .upd_count         (upd_count),
    .norm_drain_valid  (norm_drain_valid),
    .norm_drain_row    (norm_drain_row),
    .norm_drain_r0     (norm_drain_r0),
    .norm_drain_col    (norm_drain_col),
    .norm_drain_count  (norm_drain_count),
    .norm_drain_sums   (norm_sums),
    .carry_drain_valid (carry_drain_valid),
    .carry_drain_row   (carry_drain_row),
    .carry_drain_r0    (carry_drain_r0),
    .carry_drain_index (carry_drain_index),
    .carry_drain_count (carry_drain_count),
    .carry_drain_sums  (carry_sums)
  );

  // drained sums that the normalizer and the store read
  // The normalizer takes entries below the count. The store clears columns from the count on,
  // and its partial words take columns 2 and 3 only, below every count that a clamped width gives.
  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      norm_drain_sums[i * 34 +: 34] = 4'(i) < norm_drain_count ? norm_sums[i * 34 +: 34] : 34'd0;
      carry_drain_sums[i * 34 +: 34] = 4'(i) < carry_drain_count ? carry_sums[i * 34 +: 34] : 34'd0;
    end
  end

endmodule
