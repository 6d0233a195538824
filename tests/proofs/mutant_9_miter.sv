// Mutant 9 against the design: one lane combine giving both first-flag vectors to two tiles
module mutant_9_miter #(
  parameter int LANES = dnr_pkg::LANES
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start_request,
  input  logic [9:0]                        width_request,
  input  logic                              issue_request,
  input  logic [11:0]                       batch_r0,
  input  logic [2:0]                        batch_windows,
  input  logic                              lane_valid,
  input  logic [LANES-1:0][151:0]           lane_out_wx,
  input  logic [LANES-1:0][6:0]             lane_out_weight,
  input  logic [(2*LANES+6)*34-1:0]         fill_sums
);

  localparam int SPAN = 2 * LANES + 6;

  // reset held for the first four cycles
  logic [2:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  always_comb begin
    if (age < 3'd4) begin
      assume (!rst_n);
    end
  end

  // environment and lane combine
  logic             stripe_start;
  logic [9:0]       stripe_width;
  logic             batch_issue;
  logic             batch_last;
  logic [6:0]       batch_index;
  logic [LANES-1:0] lane_out_valid;
  logic [LANES-1:0] lane_out_first;
  logic             upd_valid;
  logic [2:0]       upd_row;
  logic             fill_take;
  logic [2:0]       fill_row;
  logic [11:0]      fill_r0;
  logic [6:0]       fill_index;
  logic [7:0]       core_max_latency;

  logic [3:0]       outstanding;
  logic             started;
  logic [9:0]       width;
  logic [7:0]       issue_index;
  logic [2:0]       lane_row;

  unit_environment_probe #(.LANES(LANES)) u_environment (
    .clk               (clk),
    .rst_n             (rst_n),
    .start_request     (start_request),
    .width_request     (width_request),
    .issue_request     (issue_request),
    .lane_valid        (lane_valid),
    .upd_valid         (upd_valid),
    .upd_row           (upd_row),
    .stripe_start      (stripe_start),
    .stripe_width      (stripe_width),
    .batch_issue       (batch_issue),
    .batch_last        (batch_last),
    .batch_index       (batch_index),
    .lane_out_valid    (lane_out_valid),
    .lane_out_first    (lane_out_first),
    .probe_outstanding (outstanding),
    .probe_started     (started),
    .probe_width       (width),
    .probe_issue_index (issue_index),
    .probe_lane_row    (lane_row)
  );

  logic [7:0]         upd_row_select;
  logic [15:0]        upd_first;
  logic [15:0]        upd_first_mutant;
  logic [15:0][33:0]  upd_fill;
  logic [15:0][33:0]  upd_contrib;
  logic [3:0]         upd_base;
  logic [11:0]        upd_r0;
  logic [6:0]         upd_index;
  logic [9:0]         upd_col;
  logic [3:0]         upd_count;

  logic [9:0]         combine_width;
  logic [9:0]         head_col;
  logic [3:0]         queue_count;
  logic [2:0]         queue_read;
  logic [2:0]         queue_write;
  logic [7:0]         queue_last;
  logic               current_valid;
  logic [9:0]         current_col;
  logic [3:0]         current_count;
  logic [2:0]         row_count;
  logic [15:0]        current_first;
  logic [15:0]        current_first_mutant;

  dnr_lane_combine_dual #(.LANES(LANES)) u_lane_combine (
    .probe_width                (combine_width),
    .probe_head_col             (head_col),
    .probe_queue_count          (queue_count),
    .probe_queue_read           (queue_read),
    .probe_queue_write          (queue_write),
    .probe_queue_last           (queue_last),
    .probe_current_valid        (current_valid),
    .probe_current_col          (current_col),
    .probe_current_count        (current_count),
    .probe_row_count            (row_count),
    .probe_current_first        (current_first),
    .probe_current_first_mutant (current_first_mutant),
    .*
  );

  // tiles
  logic [1:0]                   drain_norm_valid;
  logic [1:0]                   drain_norm_row;
  logic [1:0][11:0]             drain_norm_r0;
  logic [1:0][9:0]              drain_norm_col;
  logic [1:0][3:0]              drain_norm_count;
  logic [1:0][SPAN*34-1:0]      drain_norm_sums;
  logic [1:0]                   drain_carry_valid;
  logic [1:0][2:0]              drain_carry_row;
  logic [1:0][11:0]             drain_carry_r0;
  logic [1:0][6:0]              drain_carry_index;
  logic [1:0][3:0]              drain_carry_count;
  logic [1:0][SPAN*34-1:0]      drain_carry_sums;
  logic [1:0][7:0][15:0][33:0]  rows;
  logic [1:0][7:0]              row_select;
  logic [1:0][15:0]             fill_select;
  logic [1:0][2:0]              base;
  logic [1:0][3:0]              count;
  logic [1:0][9:0]              col;

  for (genvar copy = 0; copy < 2; copy++) begin : g_tile
    dnr_acc_tile_probe #(.LANES(LANES)) u_acc_tile (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .upd_valid         (upd_valid),
      .upd_row           (upd_row),
      .upd_row_select    (upd_row_select),
      .upd_first         (copy == 0 ? upd_first : upd_first_mutant),
      .upd_fill          (upd_fill),
      .upd_contrib       (upd_contrib),
      .upd_base          (upd_base),
      .upd_r0            (upd_r0),
      .upd_index         (upd_index),
      .upd_col           (upd_col),
      .upd_count         (upd_count),
      .norm_drain_valid  (drain_norm_valid[copy]),
      .norm_drain_row    (drain_norm_row[copy]),
      .norm_drain_r0     (drain_norm_r0[copy]),
      .norm_drain_col    (drain_norm_col[copy]),
      .norm_drain_count  (drain_norm_count[copy]),
      .norm_drain_sums   (drain_norm_sums[copy]),
      .carry_drain_valid (drain_carry_valid[copy]),
      .carry_drain_row   (drain_carry_row[copy]),
      .carry_drain_r0    (drain_carry_r0[copy]),
      .carry_drain_index (drain_carry_index[copy]),
      .carry_drain_count (drain_carry_count[copy]),
      .carry_drain_sums  (drain_carry_sums[copy]),
      .probe_rows        (rows[copy]),
      .probe_row_select  (row_select[copy]),
      .probe_fill_select (fill_select[copy]),
      .probe_base        (base[copy]),
      .probe_count       (count[copy]),
      .probe_col         (col[copy])
    );
  end

  // The copies power up alike. A row written in the first reset cycle would only hold another
  // power-up value, so the row selects start low.
  always_comb begin
    if (age == '0) begin
      assume (rows[0] == rows[1] && row_select[0] == '0 && row_select[1] == '0);
    end
  end

  // Slots whose sums may differ between the copies
  logic [7:0][15:0] differ = '0;
  logic [15:0]      differ_after;

  always_comb begin
    differ_after = '0;
    for (int r = 0; r < 8; r++) begin
      if (row_select[0][r]) begin
        differ_after = differ[r];
      end
    end
    for (int s = 0; s < 16; s++) begin
      differ_after[s] = fill_select[0][s] != fill_select[1][s] || (!fill_select[0][s] && differ_after[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (row_select[0][r]) begin
        differ[r] <= differ_after;
      end
    end
  end

  // A slot that may differ after its row update never holds a drained column.
  logic [15:0] drained;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      drained[s] = row_select[0] != '0 && 4'(4'(s) - {base[0], 1'b0}) < count[0] && 4'(4'(s) - {base[0], 1'b0}) < 4'(SPAN);
    end
  end

`ifdef CONTROL
  always_comb begin
    if (age < 3'd4) begin
      assert (differ == '0 && row_select[0] == row_select[1]);
    end
  end

  // Batch order: the FIFO holds the batches that follow the next pop, the last flag where the
  // batch count of the pass ends, and the current batch sits just before the next pop.
  logic [7:0]  last_index;
  logic [7:0]  pop_index;
  logic [9:0]  last_col;
  logic [9:0]  next_col [8];

  // first flags by slot for a batch at column col, as the lane combine derives them
  function automatic logic [15:0] slot_first(input logic [9:0] col, input logic [10:0] room);
    logic [3:0] j;
    for (int s = 0; s < 16; s++) begin
      j = 4'(s) - col[3:0];
      slot_first[s] = j < 4'(SPAN) && 11'(j) < room && (col == '0 || j >= 4'(SPAN - 2 * LANES));
    end
  endfunction

  assign last_index = 8'(({1'b0, width[9:1]} - 10'd4) >> 1);
  assign pop_index = head_col[9:2];
  assign last_col = {last_index, 2'b00};

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      next_col[r] = row_select[0][r] ? col[0] : (current_valid && 3'(r) >= row_count) ? current_col : head_col;
    end
  end

  always_comb begin
    if (age >= 3'd4) begin
      assert (outstanding <= 4'd8 && 5'(outstanding) == 5'(queue_count) + 5'(current_valid));
      assert (lane_row == row_count && (current_valid || row_count == '0));
      assert (queue_write == queue_read + 3'(queue_count));
      assert (started || outstanding == '0);
      assert (row_select[0] == row_select[1] && base[0] == base[1] && count[0] == count[1] && col[0] == col[1]);
      if (started) begin
        assert (width == combine_width && width[2:0] == '0 && width >= 10'd8 && width <= 10'd768);
        assert (head_col[1:0] == '0 && pop_index <= last_index);
        assert (issue_index == 8'((9'(pop_index) + 9'(queue_count)) % (9'(last_index) + 9'd1)));
        for (int k = 0; k < 8; k++) begin
          if (4'(k) < queue_count) begin
            assert (queue_last[3'(queue_read + 3'(k))] == (8'((9'(pop_index) + 9'(k)) % (9'(last_index) + 9'd1)) == last_index));
          end
        end
        if (current_valid) begin
          assert (head_col == '0 ? current_col == last_col : current_col == head_col - 10'd4);
          assert (current_count == (current_col == last_col ? 4'd8 : 4'd4));
          assert (upd_base == {current_col[3:1], 1'b0});
          assert (current_first == slot_first(current_col, {1'b0, width} - {1'b0, current_col}));
          assert ((current_first & ~current_first_mutant) == '0);
          assert ((current_first_mutant & ~current_first & ~(current_col == last_col ? 16'b11 << (current_col[3:0] + 4'd8) : 16'd0)) == '0);
        end
        if (row_select[0] != '0) begin
          assert (count[0] == (col[0] == last_col ? 4'd8 : 4'd4));
          assert ({base[0], 1'b0} == 4'(col[0]) && col[0] <= last_col && col[0][1:0] == '0);
          assert (fill_select[0] == slot_first(col[0], {1'b0, width} - {1'b0, col[0]}));
          assert ((fill_select[0] & ~fill_select[1]) == '0);
          assert ((fill_select[1] & ~fill_select[0] & ~(col[0] == last_col ? 16'b11 << (col[0][3:0] + 4'd8) : 16'd0)) == '0);
        end
      end
      for (int r = 0; r < 8; r++) begin
        assert ((differ[r] & ~16'h0303) == '0);
        assert (differ[r] == '0 || next_col[r] == '0);
      end
      assert ((differ_after & drained) == '0);
    end
  end
`elsif BOUNDED
  always_comb begin
    if (age >= 3'd4) begin
      assert ((differ_after & drained) == '0);
    end
  end
`elsif COVER
  // The proof is not empty: the mutant does differ at a last batch, at W = 8 too, and a marked
  // row is cleared by a later batch.
  logic [7:0] marked_rows;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      marked_rows[r] = differ[r] != '0;
    end
    if (age >= 3'd4) begin
      cover (row_select[0] != '0 && differ_after != '0 && width >= 10'd16);
      cover (row_select[0] != '0 && differ_after != '0 && width == 10'd8);
      cover ((row_select[0] & marked_rows) != '0 && differ_after == '0);
    end
  end
`else
  always_comb begin
    if (age >= 3'd4) begin
      assume ((differ_after & drained) == '0);
    end
  end

  // rows agree outside the marked slots, and the drains agree where they are read
  logic [1:0][SPAN*34-1:0] norm_read;
  logic [1:0][SPAN*34-1:0] carry_read;

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int i = 0; i < SPAN; i++) begin
        norm_read[copy][i * 34 +: 34] = 4'(i) < drain_norm_count[copy] ? drain_norm_sums[copy][i * 34 +: 34] : 34'd0;
        carry_read[copy][i * 34 +: 34] = 4'(i) < drain_carry_count[copy] ? drain_carry_sums[copy][i * 34 +: 34] : 34'd0;
      end
    end
  end

  always_comb begin
    if (age >= 3'd4) begin
      for (int r = 0; r < 8; r++) begin
        for (int s = 0; s < 16; s++) begin
          assert (differ[r][s] || rows[0][r][s] == rows[1][r][s]);
        end
      end
    end
    if (age >= 3'd4) begin
      assert (drain_norm_valid[0] == drain_norm_valid[1] && drain_norm_row[0] == drain_norm_row[1]
        && drain_norm_r0[0] == drain_norm_r0[1] && drain_norm_col[0] == drain_norm_col[1]
        && drain_norm_count[0] == drain_norm_count[1] && norm_read[0] == norm_read[1]);
      assert (drain_carry_valid[0] == drain_carry_valid[1] && drain_carry_row[0] == drain_carry_row[1]
        && drain_carry_r0[0] == drain_carry_r0[1] && drain_carry_index[0] == drain_carry_index[1]
        && drain_carry_count[0] == drain_carry_count[1] && carry_read[0] == carry_read[1]);
    end
  end
`endif

endmodule
