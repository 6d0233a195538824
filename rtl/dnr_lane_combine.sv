// Lane combine: sums the lanes' weighted rows per batch column and hands them to the tile in slot order.
// We keep the issued batch descriptors in a small FIFO with their issue cycle and take the next one
// as the current batch before its row 0 leaves the lanes. A row leaves the lanes a fixed number of
// cycles after its batch issued, so we ask the store for its fill two cycles ahead and get the words
// back from flops. In each lane output cycle the column sums, the fill words and the batch's first
// flags are rotated into slot order and registered, so the tile's loop starts from flops. The same
// stage measures the window latency.
module dnr_lane_combine #(
  parameter int LANES = 3,
  // cycles from batch_issue to row 0 at the lane outputs: the fetch's serial reads, two
  // registers and the lane
  parameter int ARRIVAL = (LANES == 3 ? 2 : 3) + 2 + dnr_pkg::LANE_LATENCY
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // stripe control
  input  logic                              stripe_start,
  input  logic [9:0]                        stripe_width,

  // issued batches
  input  logic                              batch_issue,
  input  logic [11:0]                       batch_r0,
  input  logic [6:0]                        batch_index,
  input  logic                              batch_last,
  input  logic [2:0]                        batch_windows,

  // lane outputs
  input  logic [LANES-1:0]                  lane_out_valid,
  input  logic [LANES-1:0]                  lane_out_first,
  input  logic [LANES-1:0][151:0]           lane_out_wx,
  input  logic [LANES-1:0][6:0]             lane_out_weight,

  // fill from the carried-row store, asked two cycles ahead of the row, answered in batch column order
  output logic                              fill_take,
  output logic [2:0]                        fill_row,
  output logic [11:0]                       fill_r0,
  output logic [6:0]                        fill_index,
  input  logic [(2*LANES+6)*34-1:0]         fill_sums,

  // tile update, slot order
  output logic                              upd_valid,
  output logic [2:0]                        upd_row,
  output logic [7:0]                        upd_row_select,
  output logic [15:0]                       upd_first,
  output logic [15:0][33:0]                 upd_fill,
  output logic [15:0][33:0]                 upd_contrib,
  output logic [3:0]                        upd_base,
  output logic [11:0]                       upd_r0,
  output logic [6:0]                        upd_index,
  output logic [9:0]                        upd_col,
  output logic [3:0]                        upd_count,

  output logic [7:0]                        core_max_latency
);

  localparam int SPAN = 2 * LANES + 6;
  localparam int STEP = 2 * LANES;
  localparam int SLOTS = 16;
  localparam int DEPTH = 8;

  // free-running cycle stamp
  logic [7:0] cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 8'd1;
    end
  end

  // stripe width
  logic [9:0] width;

  always_ff @(posedge clk) begin
    if (stripe_start) begin
      width <= stripe_width;
    end
  end

  // descriptor FIFO
  logic [11:0] queue_r0      [DEPTH];
  logic [6:0]  queue_index   [DEPTH];
  logic        queue_last    [DEPTH];
  logic [2:0]  queue_windows [DEPTH];
  logic [7:0]  queue_t0      [DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_pop;

  always_ff @(posedge clk) begin
    if (batch_issue) begin
      queue_r0[queue_write] <= batch_r0;
      queue_index[queue_write] <= batch_index;
      queue_last[queue_write] <= batch_last;
      queue_windows[queue_write] <= batch_windows;
      queue_t0[queue_write] <= cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (batch_issue) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(batch_issue) - 4'(queue_pop);
    end
  end

  // lane row counter
  // A row leaves the lanes two cycles after its fill request, so the requests, delayed, mark the
  // lane output cycles and their rows. The lanes' own valid and first flags, which come from the
  // far side of the lane column, are only checked against them.
  logic [1:0]       request_seen;
  logic [1:0][2:0]  request_row_seen;
  logic       row_active;
  logic [2:0] row_count;
  logic [2:0] row;
  logic       batch_end;
  logic       current_valid;

  assign row_active = request_seen[1] & current_valid;
  assign row = request_row_seen[1];
  assign batch_end = row_active & (row == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= '0;
    end else begin
      request_seen <= {request_seen[0], fill_take};
    end
    request_row_seen <= {request_row_seen[0], fill_row};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
    end else if (row_active) begin
      row_count <= row + 3'd1;
    end
  end

  // next descriptor, decoded
  logic [11:0]      head_r0;
  logic [6:0]       head_index;
  logic             head_last;
  logic [2:0]       head_windows;
  logic [9:0]       head_col;
  logic [10:0]      head_room;
  logic [SLOTS-1:0] head_first_columns;
  logic [SLOTS-1:0] head_drain_columns;
  logic [3:0]       head_count;

  assign head_r0 = queue_r0[queue_read];
  assign head_index = queue_index[queue_read];
  assign head_last = queue_last[queue_read];
  assign head_windows = queue_windows[queue_read];
  assign head_room = {1'b0, width} - {1'b0, head_col};
  assign head_count = head_last ? head_room[3:0] : 4'(STEP);

  // Columns past the stripe's right edge get no first flag, so their slots stay untouched.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      head_first_columns[j] = (j < SPAN) && (11'(j) < head_room) && (head_col == '0 || j >= SPAN - STEP);
      head_drain_columns[j] = 4'(j) < head_count;
    end
  end

  // current batch
  logic [11:0] current_r0;
  logic [6:0]  current_index;
  logic [LANES-1:0] current_lanes;
  logic [7:0]  current_t0;
  logic [9:0]  current_col;
  logic [3:1]  current_base;
  logic [3:0]  current_count;
  logic [SLOTS-1:0] current_first;
  logic [SLOTS-1:0] current_drain;

  assign queue_pop = (queue_count != '0) & (~current_valid | batch_end);

  // The first column is counted here, since the batch index wraps at two lanes.
  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      head_col <= '0;
    end else if (queue_pop) begin
      head_col <= head_last ? 10'd0 : head_col + 10'(STEP);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (queue_pop) begin
      current_valid <= 1'b1;
    end else if (batch_end) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current_r0 <= head_r0;
      current_index <= head_index;
      current_t0 <= queue_t0[queue_read];
      current_col <= head_col;
      current_base <= head_col[3:1];
      current_count <= head_count;
      for (int l = 0; l < LANES; l++) begin
        current_lanes[l] <= 3'(l) < head_windows;
      end
      for (int s = 0; s < SLOTS; s++) begin
        current_first[s] <= head_first_columns[4'(s) - head_col[3:0]];
        current_drain[s] <= head_drain_columns[4'(s) - head_col[3:0]];
      end
    end
  end

  // column sums
  logic [SPAN-1:0][33:0] column_sum;

  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      column_sum[j] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (j >= 2 * l && j < 2 * l + 8 && current_lanes[l]) begin
          column_sum[j][33:23] = column_sum[j][33:23] + 11'(lane_out_weight[l]);
          column_sum[j][22:0] = column_sum[j][22:0] + {{4{lane_out_wx[l][(j - 2 * l) * 19 + 18]}}, lane_out_wx[l][(j - 2 * l) * 19 +: 19]};
        end
      end
    end
  end

  // fill requests, two cycles ahead of the rows
  // The request for row 0 comes from the issue cycle delayed, and the descriptor from a read
  // pointer of its own, because the current batch changes only in the cycle before row 0.
  logic [ARRIVAL-4:0] issue_age;
  logic [2:0]         request_read;
  logic               request_first;

  assign request_first = issue_age[ARRIVAL-4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_age <= '0;
      request_read <= '0;
      fill_take <= 1'b0;
      fill_row <= '0;
    end else begin
      issue_age <= {issue_age[ARRIVAL-5:0], batch_issue};
      if (request_first) begin
        request_read <= request_read + 3'd1;
        fill_take <= 1'b1;
        fill_row <= '0;
      end else if (fill_take && fill_row != 3'd7) begin
        fill_row <= fill_row + 3'd1;
      end else begin
        fill_take <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_first) begin
      fill_r0 <= queue_r0[request_read];
      fill_index <= queue_index[request_read];
    end
  end

  // slot rotation, registered in the tile
  logic [SLOTS-1:0][33:0] column_contrib;
  logic [SLOTS-1:0][33:0] column_fill;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      if (j < SPAN) begin
        column_contrib[j] = column_sum[j];
        column_fill[j] = fill_sums[j * 34 +: 34];
      end else begin
        column_contrib[j] = '0;
        column_fill[j] = '0;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      upd_contrib[s] = column_contrib[{3'(s / 2) - current_base[3:1], 1'(s % 2)}];
      upd_fill[s] = column_fill[{3'(s / 2) - current_base[3:1], 1'(s % 2)}];
    end
    for (int r = 0; r < 8; r++) begin
      upd_row_select[r] = row_active & (row_count == 3'(r));
    end
  end

  assign upd_valid = row_active;
  assign upd_row = row_count;
  assign upd_first = current_first;
  assign upd_base = {current_base, 1'b0};
  assign upd_r0 = current_r0;
  assign upd_index = current_index;
  assign upd_col = current_col;
  assign upd_count = current_count;

  // tile update cycle of row 7
  logic       update_last;
  logic [7:0] update_t0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_last <= 1'b0;
    end else begin
      update_last <= row_active & (row_count == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    update_t0 <= current_t0;
  end

  // window latency, counted from the first line-buffer read to the row-7 update, both included
  logic [7:0] latency;
  logic [7:0] latency_max;

  assign latency = cycle - update_t0 + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else if (stripe_start) begin
      latency_max <= '0;
    end else if (update_last && latency > latency_max) begin
      latency_max <= latency;
    end
  end

  assign core_max_latency = latency_max;

  // Slots that hold a started column. Only the assertions read them.
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] touched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else if (batch_end) begin
      live <= (live | current_first) & ~current_drain;
    end
  end

  always_comb begin
    touched = '0;
    for (int j = 0; j < SPAN; j++) begin
      touched[4'(j) + {current_base, 1'b0}] = column_sum[j] != '0;
    end
  end

  // rules
  // The checks start with the first reset, because the pipelined reset itself starts unknown. The
  // start value is for simulation only, and synthesis drops the flop since nothing else reads it.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(batch_issue && queue_count == 4'(DEPTH)))
        else $error("descriptor FIFO overflow");
      assert (!(lane_out_valid[0] && !current_valid))
        else $error("lane output without an issued batch");
      assert (!(row_active && lane_out_first[0] != (row_count == 3'd0)))
        else $error("lane rows out of step");
      assert (request_seen[1] == lane_out_valid[0] && !(request_seen[1] && request_row_seen[1] != row))
        else $error("fill request out of step with the lane rows");
      assert (!(row_active && row == 3'd0 && current_col == '0 && live != '0))
        else $error("pass started with live slots");
      assert (!(row_active && (touched & ~current_first & ~live) != '0))
        else $error("slot updated before its fill");
      for (int l = 1; l < LANES; l++) begin
        assert (!(row_active && current_lanes[l] && (lane_out_valid[l] != 1'b1 || lane_out_first[l] != lane_out_first[0])))
          else $error("lanes out of lockstep");
      end
    end
  end

endmodule
