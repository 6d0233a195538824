// Mutant 4 against the design: two carry stores on shared macros, driven as the design drives them
module mutant_4_miter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start_request,
  input  logic [9:0]        width_request,
  input  logic [11:0]       height_request,
  input  logic              issue_request,
  input  logic              flush_ready,
  input  logic [339:0]      drain_data
);

  localparam int LANES = 2;
  localparam int SPAN = 2 * LANES + 6;
  localparam int STEP = 2 * LANES;
  localparam int FILL_DELAY = 35;
  localparam int DRAIN_DELAY = 3;
  localparam int LINE = FILL_DELAY + DRAIN_DELAY + 7;

  // The bounded task takes stripes up to 32 wide, whose rows fit in 16 words of a macro.
`ifdef SMALL
  localparam int DEPTH = 16;
`else
  localparam int DEPTH = 256;
`endif
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // reset held for the first four cycles, and not again
  logic [2:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  always_comb begin
    assume (rst_n == (age >= 3'd4));
  end

  // stripe
  // The window fetch clamps the sizes to multiples of 8. A stripe starts only while no batch is in
  // flight and the store is not flushing, since first_beat is taken only while stripe_busy is low.
  // This also lets a new stripe cut an old one between batches, which the design does not need.
  logic        stripe_start;
  logic [9:0]  stripe_width;
  logic [11:0] stripe_height;
  logic [9:0]  width;
  logic [11:0] height;
  logic        started;
  logic        idle;
  logic [5:0]  in_flight;

  always_comb begin
    stripe_width = {width_request[9:3], 3'b000};
    if (stripe_width == 10'd0) begin
      stripe_width = 10'd8;
    end else if (stripe_width > 10'd768) begin
      stripe_width = 10'd768;
    end
    stripe_height = {height_request[11:3], 3'b000};
    if (stripe_height == 12'd0) begin
      stripe_height = 12'd8;
    end
  end

  assign stripe_start = rst_n && start_request && idle;

  // The store moves sums without looking at them. The bounded task gives each sum one free bit,
  // which still tells a zero word from a drained one.
`ifdef SMALL
  always_comb begin
    assume (stripe_width <= 10'd32);
    for (int i = 0; i < SPAN; i++) begin
      assume (drain_data[i * 34 + 1 +: 33] == '0);
    end
  end
`endif

  // One 16 by 16 stripe, started and issued at the first chance
`ifdef EXAMPLE
  always_comb begin
    assume (width_request == 10'd16 && height_request == 12'd16 && start_request == !started && issue_request && flush_ready);
  end
`endif

  always_ff @(posedge clk) begin
    if (stripe_start) begin
      width <= stripe_width;
      height <= stripe_height;
    end
  end

  // batch order and issue rule of the window fetch
  // The first batch of a stripe waits for eight input rows, far more than the eight cycles that
  // the store's width registers and store_ok take to settle. Only issue_open cycles read store_ok.
  logic [7:0]  last_index;
  logic [11:0] generate_r0;
  logic [7:0]  generate_index;
  logic        generate_last;
  logic        generate_done;
  logic [2:0]  issue_gap;
  logic        issue;
  logic        store_ok;
  logic        store_ok_mutant;
  logic [3:0]  settle;
  logic        issue_open;

  assign last_index = 8'(({1'b0, width[9:1]} - 10'd4) >> 1);
  assign generate_last = generate_index == last_index;
  assign issue_open = started && !stripe_start && !generate_done && issue_gap == '0 && settle == 4'd8;

  // The write-side lemma holds for any issue time, so there store_ok is left out of the rule.
`ifdef COLLISION
  assign issue = rst_n && issue_open && issue_request;
`else
  assign issue = rst_n && issue_open && issue_request && store_ok;
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      generate_done <= 1'b0;
      issue_gap <= '0;
      settle <= '0;
    end else if (stripe_start) begin
      started <= 1'b1;
      settle <= '0;
      generate_r0 <= '0;
      generate_index <= '0;
      generate_done <= 1'b0;
      issue_gap <= '0;
    end else begin
      if (settle != 4'd8) begin
        settle <= settle + 4'd1;
      end
      if (issue) begin
        issue_gap <= 3'd7;
        if (generate_last) begin
          generate_index <= '0;
          generate_r0 <= generate_r0 + 12'd2;
          generate_done <= generate_r0 == height - 12'd8;
        end else begin
          generate_index <= generate_index + 8'd1;
        end
      end else if (issue_gap != '0) begin
        issue_gap <= issue_gap - 3'd1;
      end
    end
  end

  logic        batch_issue;
  logic [11:0] batch_r0;
  logic [6:0]  batch_index;
  logic        batch_last;
  logic [9:0]  batch_col;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_issue <= 1'b0;
    end else begin
      batch_issue <= issue;
    end
    if (issue) begin
      batch_r0 <= generate_r0;
      batch_index <= generate_index[6:0];
      batch_last <= generate_last;
      batch_col <= {generate_index, 2'b00};
    end
  end

  // Lane rows reach the lane combine FILL_DELAY cycles after batch_issue, one a cycle (three
  // cycles of window fetch stagger, two of alignment and LANE_LATENCY in the lane), and the tile
  // drains each row DRAIN_DELAY cycles after its fill.
  typedef struct packed {
    logic        valid;
    logic [11:0] r0;
    logic [6:0]  index;
    logic        last;
    logic [9:0]  col;
  } batch_t;

  batch_t line [LINE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < LINE; k++) begin
        line[k].valid <= 1'b0;
      end
    end else begin
      line[0] <= '{valid: batch_issue, r0: batch_r0, index: batch_index, last: batch_last, col: batch_col};
      for (int k = 1; k < LINE; k++) begin
        line[k] <= line[k - 1];
      end
    end
  end

  always_comb begin
    in_flight = '0;
    for (int k = 0; k < LINE; k++) begin
      in_flight = in_flight + 6'(line[k].valid);
    end
    in_flight = in_flight + 6'(batch_issue);
  end

  logic        fill_take;
  logic [2:0]  fill_row;
  logic [11:0] fill_r0;
  logic [6:0]  fill_index;
  logic [9:0]  fill_col;
  logic        drain_valid;
  logic [2:0]  drain_row;
  logic [11:0] drain_r0;
  logic [6:0]  drain_index;
  logic [3:0]  drain_count;

  always_comb begin
    fill_take = 1'b0;
    fill_row = '0;
    fill_r0 = '0;
    fill_index = '0;
    fill_col = '0;
    drain_valid = 1'b0;
    drain_row = '0;
    drain_r0 = '0;
    drain_index = '0;
    drain_count = '0;
    for (int r = 0; r < 8; r++) begin
      if (line[FILL_DELAY - 1 + r].valid) begin
        fill_take = 1'b1;
        fill_row = 3'(r);
        fill_r0 = line[FILL_DELAY - 1 + r].r0;
        fill_index = line[FILL_DELAY - 1 + r].index;
        fill_col = line[FILL_DELAY - 1 + r].col;
      end
    end
    for (int r = 2; r < 8; r++) begin
      if (line[FILL_DELAY + DRAIN_DELAY - 1 + r].valid) begin
        drain_valid = 1'b1;
        drain_row = 3'(r);
        drain_r0 = line[FILL_DELAY + DRAIN_DELAY - 1 + r].r0;
        drain_index = line[FILL_DELAY + DRAIN_DELAY - 1 + r].index;
        drain_count = line[FILL_DELAY + DRAIN_DELAY - 1 + r].last
          ? 4'(width - line[FILL_DELAY + DRAIN_DELAY - 1 + r].col) : 4'(STEP);
      end
    end
  end

  // stores
  logic [7:0]          enable [2];
  logic [7:0]          write [2];
  logic [7:0][7:0]     address [2];
  logic [7:0][101:0]   write_data [2];
  logic [7:0][101:0]   read_data [2];
  logic [SPAN*34-1:0]  fill_sums [2];
  logic                flush_valid [2];
  logic [11:0]         flush_row [2];
  logic [7:0]          flush_word [2];
  logic [1:0]          flush_count [2];
  logic [101:0]        flush_sums [2];
  logic                flush_busy [2];
  logic                writes_idle [2];
  logic                words_missing [2];

  dnr_carry_store_design #(.LANES(LANES)) u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .stripe_start      (stripe_start),
    .stripe_width      (stripe_width),
    .stripe_height     (stripe_height),
    .batch_issue       (batch_issue),
    .batch_r0          (batch_r0),
    .batch_index       (batch_index),
    .batch_last        (batch_last),
    .store_ok          (store_ok),
    .fill_take         (fill_take),
    .fill_row          (fill_row),
    .fill_r0           (fill_r0),
    .fill_index        (fill_index),
    .fill_sums         (fill_sums[0]),
    .carry_drain_valid (drain_valid),
    .carry_drain_row   (drain_row),
    .carry_drain_r0    (drain_r0),
    .carry_drain_index (drain_index),
    .carry_drain_count (drain_count),
    .carry_drain_sums  (drain_data),
    .flush_valid       (flush_valid[0]),
    .flush_ready       (flush_ready),
    .flush_row         (flush_row[0]),
    .flush_word        (flush_word[0]),
    .flush_count       (flush_count[0]),
    .flush_sums        (flush_sums[0]),
    .macro_enable      (enable[0]),
    .macro_write       (write[0]),
    .macro_address     (address[0]),
    .macro_write_data  (write_data[0]),
    .macro_read_data   (read_data[0]),
    .probe_flush_busy  (flush_busy[0]),
    .probe_writes_idle (writes_idle[0]),
    .probe_words_missing (words_missing[0])
  );

  dnr_carry_store_mutant #(.LANES(LANES)) u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .stripe_start      (stripe_start),
    .stripe_width      (stripe_width),
    .stripe_height     (stripe_height),
    .batch_issue       (batch_issue),
    .batch_r0          (batch_r0),
    .batch_index       (batch_index),
    .batch_last        (batch_last),
    .store_ok          (store_ok_mutant),
    .fill_take         (fill_take),
    .fill_row          (fill_row),
    .fill_r0           (fill_r0),
    .fill_index        (fill_index),
    .fill_sums         (fill_sums[1]),
    .carry_drain_valid (drain_valid),
    .carry_drain_row   (drain_row),
    .carry_drain_r0    (drain_r0),
    .carry_drain_index (drain_index),
    .carry_drain_count (drain_count),
    .carry_drain_sums  (drain_data),
    .flush_valid       (flush_valid[1]),
    .flush_ready       (flush_ready),
    .flush_row         (flush_row[1]),
    .flush_word        (flush_word[1]),
    .flush_count       (flush_count[1]),
    .flush_sums        (flush_sums[1]),
    .macro_enable      (enable[1]),
    .macro_write       (write[1]),
    .macro_address     (address[1]),
    .macro_write_data  (write_data[1]),
    .macro_read_data   (read_data[1]),
    .probe_flush_busy  (flush_busy[1]),
    .probe_writes_idle (writes_idle[1]),
    .probe_words_missing (words_missing[1])
  );

  // The write-side lemma also lets a stripe start during a flush, which keeps the read side out of it.
`ifdef COLLISION
  assign idle = in_flight == '0 && writes_idle[0];
`else
  assign idle = in_flight == '0 && !flush_busy[0] && writes_idle[0];
`endif

  // macros
  // Both copies power up with the same macro contents. Every macro is one memory: the design's
  // pins drive it, and the mutant reads it at its own address. A write of the mutant's that the
  // design does not make sets a zero mark on its word, and the next design write clears it.
  logic [DEPTH-1:0] zeroed;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic [101:0] words [DEPTH];
    logic [101:0] design_read;
    logic [101:0] mutant_read;

    always_ff @(posedge clk) begin
      if (enable[0][m]) begin
        if (write[0][m]) begin
          words[address[0][m][ADDRESS_BITS-1:0]] <= write_data[0][m];
        end
        design_read <= words[address[0][m][ADDRESS_BITS-1:0]];
      end
      if (enable[1][m]) begin
        mutant_read <= (m == 7 && zeroed[address[1][m][ADDRESS_BITS-1:0]]) ? 102'd0 : words[address[1][m][ADDRESS_BITS-1:0]];
      end
    end

    always_comb begin
      if (rst_n) begin
        assert (!enable[0][m] || 9'(address[0][m]) < 9'(DEPTH));
        assert (!enable[1][m] || 9'(address[1][m]) < 9'(DEPTH));
      end
    end

    assign read_data[0][m] = design_read;
    assign read_data[1][m] = mutant_read;
  end

  logic extra_write;

  assign extra_write = enable[1][7] && write[1][7] && !(enable[0][7] && write[0][7]);

  always_ff @(posedge clk) begin
    if (enable[0][7] && write[0][7]) begin
      zeroed[address[0][7][ADDRESS_BITS-1:0]] <= 1'b0;
    end else if (extra_write) begin
      zeroed[address[1][7][ADDRESS_BITS-1:0]] <= 1'b1;
    end
  end

  always_comb begin
    if (age == '0) begin
      assume (zeroed == '0);
    end
  end

  // Fill columns that the lane combine reads, the first-flag columns of the batch
  logic [SPAN-1:0] fill_used;

  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      fill_used[j] = fill_take && fill_r0 != '0 && fill_row < 3'd6 && 11'(j) < {1'b0, width} - {1'b0, fill_col}
        && (fill_col == '0 || j >= SPAN - STEP);
    end
  end

`ifdef COLLISION
  // Batch order in the line: issues at least eight cycles apart, each the successor of the one
  // before, and the drain cursor of each store at the oldest batch still to drain.
  logic [7:0] drain_next;

  function automatic logic follows(input batch_t older, input batch_t newer, input logic [7:0] last);
    logic [7:0] index;

    index = older.col[9:2];
    follows = newer.col[9:2] == (older.last ? 8'd0 : index + 8'd1) && newer.index == newer.col[8:2]
      && newer.r0 == (older.last ? older.r0 + 12'd2 : older.r0) && newer.last == (newer.col[9:2] == last)
      && newer.col[1:0] == '0;
  endfunction

  always_comb begin
    drain_next = generate_index;
    if (batch_issue) begin
      drain_next = batch_col[9:2];
    end
    for (int k = 0; k < LINE; k++) begin
      if (line[k].valid) begin
        drain_next = line[k].col[9:2];
      end
    end
  end

  always_comb begin
    batch_t newer;
    logic   found;

    if (rst_n) begin
      assert (started || (!batch_issue && in_flight == '0));
      if (started) begin
        assert (settle <= 4'd8 && width[2:0] == '0 && width >= 10'd8 && width <= 10'd768
          && height[2:0] == '0 && height >= 12'd8);
        assert (settle == '0 || (u_design.width == width && u_mutant.width == width
          && u_design.height == height && u_mutant.height == height));
        assert (settle < 4'd2 || (u_design.last_index == last_index && u_mutant.last_index == last_index
          && u_design.last_r0 == u_mutant.last_r0 && u_design.row_words == u_mutant.row_words));
        assert (settle == 4'd8 || (!batch_issue && in_flight == '0 && issue_gap == '0));
        assert (generate_last == (generate_index == last_index) && generate_index <= last_index);
        assert (generate_r0[0] == 1'b0 && (generate_done ? generate_index == '0 && generate_r0 == height - 12'd6
          : generate_r0 <= height - 12'd8));
      end

      // spacing and the gap counter
      assert (!batch_issue || issue_gap == 3'd7);
      for (int k = 0; k < 7; k++) begin
        assert (!(batch_issue && line[k].valid));
        if (k < 6 && line[k].valid) begin
          assert (issue_gap == 3'(5 - k) + 3'd1);
        end
      end
      assert (issue_gap != 3'd7 || batch_issue);
      for (int g = 1; g < 7; g++) begin
        assert (issue_gap != 3'(g) || line[6 - g].valid);
      end
      for (int a = 0; a < LINE; a++) begin
        for (int b = a + 1; b < LINE && b < a + 8; b++) begin
          assert (!(line[a].valid && line[b].valid));
        end
      end

      // successors, newest first
      found = 1'b0;
      newer = '0;
      if (batch_issue) begin
        found = 1'b1;
        newer = '{valid: 1'b1, r0: batch_r0, index: batch_index, last: batch_last, col: batch_col};
        assert (batch_col[1:0] == '0 && batch_index == batch_col[8:2] && batch_last == (batch_col[9:2] == last_index)
          && batch_col[9:2] <= last_index && batch_r0[0] == 1'b0 && batch_r0 <= height - 12'd8);
        assert (generate_done ? batch_last && batch_r0 == height - 12'd8
          : generate_index == (batch_last ? 8'd0 : batch_col[9:2] + 8'd1) && generate_r0 == (batch_last ? batch_r0 + 12'd2 : batch_r0));
      end
      for (int k = 0; k < LINE; k++) begin
        if (line[k].valid) begin
          assert (line[k].col[9:2] <= last_index && line[k].r0[0] == 1'b0 && line[k].r0 <= height - 12'd8
            && line[k].col[1:0] == '0 && line[k].index == line[k].col[8:2] && line[k].last == (line[k].col[9:2] == last_index));
          if (found) begin
            assert (follows(line[k], newer, last_index));
          end else begin
            assert (generate_done ? line[k].last && line[k].r0 == height - 12'd8
              : generate_index == (line[k].last ? 8'd0 : line[k].col[9:2] + 8'd1)
                && generate_r0 == (line[k].last ? line[k].r0 + 12'd2 : line[k].r0));
          end
          found = 1'b1;
          newer = line[k];
        end
      end

      // drain cursors
      if (started) begin
        assert (u_design.drain_cursor == u_mutant.drain_cursor && u_design.drain_cursor.index == drain_next);
        assert (u_design.drain_cursor.start == (drain_next == '0)
          && 10'(u_design.drain_cursor.base) * 10'd3 + 10'(u_design.drain_cursor.phase) == {drain_next, 2'b00}
          && u_design.drain_cursor.phase != 2'd3);
      end

      // The mutant writes where and when the design does, and more only with a zero word at
      // base + 2 of a drain of one or two words, never in a cycle in which the design writes the
      // macro. The written data come from the same lines in both copies and are not compared.
      for (int m = 0; m < 8; m++) begin
        if (enable[0][m] && write[0][m]) begin
          assert (enable[1][m] && write[1][m] && address[0][m] == address[1][m]);
        end
        if (enable[1][m] && write[1][m] && !(enable[0][m] && write[0][m])) begin
          assert (m == 7 && write_data[1][m] == '0 && u_mutant.stage_count[2] inside {3'd1, 3'd2}
            && u_mutant.stage_macro[2] == 3'd7 && address[1][m] == u_mutant.stage_base[2] + 8'd2);
        end
      end
    end
  end
`elsif COVER
  logic [7:0] delayed_reads = '0;

  always_ff @(posedge clk) begin
    if (enable[0][7] && !write[0][7] && !(enable[1][7] && !write[1][7]) && delayed_reads != '1) begin
      delayed_reads <= delayed_reads + 8'd1;
    end
  end

  always_comb begin
    if (rst_n) begin
      cover (extra_write);
      cover (delayed_reads >= 8'd2 && fill_used != '0 && fill_r0[2:0] + fill_row == 3'd7);
      cover (flush_valid[0] && flush_row[0][2:0] == 3'd7 && started);
    end
  end
`else
  always_comb begin
    if (rst_n) begin
      // the store's own rule, seen from its neighbours
      assert (!words_missing[0]);

      // pins that the shared macros stand for
      for (int m = 0; m < 7; m++) begin
        assert (enable[0][m] == enable[1][m]);
        if (enable[0][m]) begin
          assert (write[0][m] == write[1][m] && address[0][m] == address[1][m]);
          if (write[0][m]) begin
            assert (write_data[0][m] == write_data[1][m]);
          end
        end
      end
      if (enable[0][7] && write[0][7]) begin
        assert (enable[1][7] && write[1][7] && address[0][7] == address[1][7] && write_data[0][7] == write_data[1][7]);
      end
      if (extra_write) begin
        assert (write_data[1][7] == '0);
      end

      // outputs
      if (issue_open) begin
        assert (store_ok == store_ok_mutant);
      end
      assert (flush_valid[0] == flush_valid[1]);
      if (flush_valid[0]) begin
        assert (flush_row[0] == flush_row[1] && flush_word[0] == flush_word[1] && flush_count[0] == flush_count[1]
          && flush_sums[0] == flush_sums[1]);
      end
      for (int j = 0; j < SPAN; j++) begin
        if (fill_used[j]) begin
          assert (fill_sums[0][j * 34 +: 34] == fill_sums[1][j * 34 +: 34]);
        end
      end
    end
  end
`endif

endmodule
