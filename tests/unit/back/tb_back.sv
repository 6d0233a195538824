// Back-end unit testbench: lane combine, tile and carried-row store against sums computed here.
module tb_back;

`ifdef LANES
  localparam int LANES = `LANES;
`else
  localparam int LANES = 3;
`endif
  localparam int SPAN = 2 * LANES + 6;
  localparam int STEP = 2 * LANES;
  // batch_issue to row 0 out of the lanes in the whole design at three lanes
  localparam int LANE_DELAY = 35;
  localparam int STRIPES = 11;

  // stripes: width, height, issue gaps, flush backpressure
  int stripe_width_list  [STRIPES] = '{8, 16, 24, 760, 768, 8, 16, 24, 48, 768, 768};
  int stripe_height_list [STRIPES] = '{8, 16, 24, 16, 24, 24, 24, 16, 16, 16, 8};
  int stripe_gaps_list   [STRIPES] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 0};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT signals
  logic                         stripe_start;
  logic [9:0]                   stripe_width;
  logic [11:0]                  stripe_height;
  logic                         batch_issue;
  logic [11:0]                  batch_r0;
  logic [6:0]                   batch_index;
  logic                         batch_last;
  logic [2:0]                   batch_windows;
  logic [LANES-1:0]             lane_out_valid;
  logic [LANES-1:0]             lane_out_first;
  logic [LANES-1:0][151:0]      lane_out_wx;
  logic [LANES-1:0][6:0]        lane_out_weight;
  logic                         fill_take;
  logic [2:0]                   fill_row;
  logic [11:0]                  fill_r0;
  logic [6:0]                   fill_index;
  logic [SPAN*34-1:0]           fill_sums;
  logic                         upd_valid;
  logic [2:0]                   upd_row;
  logic [7:0]                   upd_row_select;
  logic [15:0]                  upd_first;
  logic [15:0][33:0]            upd_fill;
  logic [15:0][33:0]            upd_contrib;
  logic [3:0]                   upd_base;
  logic [11:0]                  upd_r0;
  logic [6:0]                   upd_index;
  logic [9:0]                   upd_col;
  logic [3:0]                   upd_count;
  logic [7:0]                   core_max_latency;
  logic                         norm_drain_valid;
  logic                         norm_drain_row;
  logic [11:0]                  norm_drain_r0;
  logic [9:0]                   norm_drain_col;
  logic [3:0]                   norm_drain_count;
  logic [SPAN*34-1:0]           norm_drain_sums;
  logic                         carry_drain_valid;
  logic [2:0]                   carry_drain_row;
  logic [11:0]                  carry_drain_r0;
  logic [6:0]                   carry_drain_index;
  logic [3:0]                   carry_drain_count;
  logic [SPAN*34-1:0]           carry_drain_sums;
  logic                         store_ok;
  logic                         flush_valid;
  logic                         flush_ready;
  logic [11:0]                  flush_row;
  logic [7:0]                   flush_word;
  logic [1:0]                   flush_count;
  logic [101:0]                 flush_sums;

  dnr_lane_combine #(.LANES(LANES), .ARRIVAL(LANE_DELAY)) u_combine (.*);

  dnr_acc_tile #(.LANES(LANES)) u_tile (
    .scan_en (1'b0),
    .*
  );

  dnr_carry_store #(.LANES(LANES)) u_store (.*);

  // test pattern: a window's weight and its value at a stripe position
  function automatic int weight_of(int r0, int c0);
    return 1 + ((r0 / 2) * 7 + (c0 / 2) * 3) % 64;
  endfunction

  function automatic int value_of(int row, int column, int c0);
    return ((row * 13 + column * 7 + c0 * 5) % 1024) - 512;
  endfunction

  // expected entry {Sw, S} over the windows of passes up to last_pass
  int width;
  int height;

  function automatic logic [33:0] expected(int row, int column, int last_pass);
    int weight_sum;
    int value_sum;

    weight_sum = 0;
    value_sum = 0;
    for (int r0 = row - 7; r0 <= row; r0++) begin
      for (int c0 = column - 7; c0 <= column; c0++) begin
        if (r0 >= 0 && r0 % 2 == 0 && r0 <= height - 8 && r0 <= last_pass && c0 >= 0 && c0 % 2 == 0 && c0 <= width - 8) begin
          weight_sum += weight_of(r0, c0);
          value_sum += weight_of(r0, c0) * value_of(row, column, c0);
        end
      end
    end
    return {11'(weight_sum), 23'(value_sum)};
  endfunction

  // scoreboard
  int  errors = 0;
  int  checked = 0;
  bit  seen [int];

  task automatic check_sum(string source, int row, int column, int last_pass, logic [33:0] actual);
    logic [33:0] want;

    want = expected(row, column, last_pass);
    checked++;
    if (actual !== want) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR %s row %0d column %0d: got Sw %0d S %0d, expected Sw %0d S %0d", source, row, column,
          actual[33:23], $signed(actual[22:0]), want[33:23], $signed(want[22:0]));
      end
    end
  endtask

  task automatic mark_final(int row, int column);
    int key;

    key = row * 1024 + column;
    if (seen.exists(key)) begin
      errors++;
      $display("ERROR row %0d column %0d reached the normalizer twice", row, column);
    end
    seen[key] = 1'b1;
  endtask

  // issued batches, for the lane model
  int issue_cycle [$];
  int issue_r0 [$];
  int issue_index [$];
  int issue_windows [$];

  // figures
  int cycle = 0;
  int stall_cycles = 0;
  int flush_words = 0;
  int store_accesses [8];
  int peak_window [8];
  int window_busy [8][$];
  int max_backlog = 0;
  int min_slack = 1000;
  int max_latency_seen = 0;
  int arrival [8][$];

  // stimulus, driven at the falling edge from the state of the current cycle
  int batches_issued;
  int batch_count;
  int last_issue;
  int gaps;
  bit stripe_running;
  bit start_request;
  int start_wait;

  initial begin
    stripe_width = '0;
    stripe_height = '0;
    stripe_start = 1'b0;
    batch_issue = 1'b0;
  end

  always @(negedge clk) begin
    int windows_total;
    int windows;

    batch_issue <= 1'b0;
    stripe_start <= 1'b0;
    lane_out_valid <= '0;
    lane_out_first <= '0;
    for (int l = 0; l < LANES; l++) begin
      lane_out_wx[l] <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      lane_out_weight[l] <= 7'($urandom);
    end
    flush_ready <= gaps != 0 ? 1'($urandom_range(0, 2) != 0) : 1'b1;

    // stripe start, then a few cycles before the first batch
    if (start_request) begin
      stripe_width <= 10'(width);
      stripe_height <= 12'(height);
      stripe_start <= 1'b1;
      start_request = 0;
      start_wait = 6;
    end else if (start_wait > 0) begin
      start_wait--;
      if (start_wait == 0) begin
        stripe_running = 1;
      end
    end

    // sequencer
    windows_total = width / 2 - 3;
    if (stripe_running && batches_issued < batch_count && cycle - last_issue >= 8) begin
      if (gaps == 0 || $urandom_range(0, 3) == 0) begin
        if (store_ok) begin
          int pass;
          int index;

          pass = batches_issued / ((windows_total + LANES - 1) / LANES);
          index = batches_issued % ((windows_total + LANES - 1) / LANES);
          windows = windows_total - LANES * index;
          if (windows > LANES) begin
            windows = LANES;
          end
          batch_issue <= 1'b1;
          batch_r0 <= 12'(2 * pass);
          batch_index <= 7'(index);
          batch_last <= index == (windows_total + LANES - 1) / LANES - 1;
          batch_windows <= 3'(windows);
          issue_cycle.push_back(cycle);
          issue_r0.push_back(2 * pass);
          issue_index.push_back(index);
          issue_windows.push_back(windows);
          batches_issued++;
          last_issue = cycle;
        end else begin
          stall_cycles++;
        end
      end
    end

    // lanes: row k of a batch leaves every lane LANE_DELAY + k cycles after its issue
    while (issue_cycle.size() > 0 && cycle - issue_cycle[0] > LANE_DELAY + 7) begin
      void'(issue_cycle.pop_front());
      void'(issue_r0.pop_front());
      void'(issue_index.pop_front());
      void'(issue_windows.pop_front());
    end
    if (issue_cycle.size() > 0 && cycle - issue_cycle[0] >= LANE_DELAY) begin
      int k;

      k = cycle - issue_cycle[0] - LANE_DELAY;
      for (int l = 0; l < issue_windows[0]; l++) begin
        int c0;
        int w;

        c0 = STEP * issue_index[0] + 2 * l;
        w = weight_of(issue_r0[0], c0);
        lane_out_valid[l] <= 1'b1;
        lane_out_first[l] <= k == 0;
        lane_out_weight[l] <= 7'(w);
        for (int j = 0; j < 8; j++) begin
          lane_out_wx[l][j * 19 +: 19] <= 19'(w * value_of(issue_r0[0] + k, c0 + j, c0));
        end
      end
    end
  end

  // checks at the rising edge, on the values of the cycle that ends
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (norm_drain_valid) begin
      for (int i = 0; i < norm_drain_count; i++) begin
        check_sum("drain", norm_drain_r0 + norm_drain_row, norm_drain_col + i, 4096, norm_drain_sums[i * 34 +: 34]);
        mark_final(norm_drain_r0 + norm_drain_row, norm_drain_col + i);
      end
    end

    if (carry_drain_valid) begin
      for (int i = 0; i < carry_drain_count; i++) begin
        check_sum("carry", carry_drain_r0 + carry_drain_row, u_tile.drain_col + i, carry_drain_r0, carry_drain_sums[i * 34 +: 34]);
      end
    end

    if (flush_valid && flush_ready) begin
      flush_words++;
      for (int i = 0; i < flush_count; i++) begin
        check_sum("flush", flush_row, 3 * flush_word + i, 4096, flush_sums[i * 34 +: 34]);
        mark_final(flush_row, 3 * flush_word + i);
      end
    end

    if (upd_row_select[7] && int'(core_max_latency) > max_latency_seen) begin
      max_latency_seen = core_max_latency;
    end

    // store load and read slack, batch traffic only
    for (int m = 0; m < 8 && !u_store.flush_active; m++) begin
      int busy;

      busy = (u_store.do_read[m] || u_store.do_write[m]) ? 1 : 0;
      store_accesses[m] += busy;
      window_busy[m].push_back(busy);
      if (window_busy[m].size() > 16) begin
        void'(window_busy[m].pop_front());
      end
      if (window_busy[m].sum() > peak_window[m]) begin
        peak_window[m] = window_busy[m].sum();
      end
      if (u_store.read_pending[m] > max_backlog) begin
        max_backlog = u_store.read_pending[m];
      end
      if (u_store.read_flight[m]) begin
        arrival[m].push_back(cycle + 1);
      end
      if (u_store.fill_take && !u_store.take_zero && u_store.take_macro == 3'(m)) begin
        for (int i = 0; i < u_store.take_needed; i++) begin
          if (cycle - arrival[m][i] < min_slack) begin
            min_slack = cycle - arrival[m][i];
          end
        end
      end
      for (int i = 0; i < u_store.pop_count[m][0] + u_store.pop_count[m][1]; i++) begin
        void'(arrival[m].pop_front());
      end
    end
    if (u_store.flush_active) begin
      for (int m = 0; m < 8; m++) begin
        arrival[m].delete();
      end
    end
  end

  // stripes
  initial begin
    int timeout;
    int seed;
    int expected_latency;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    stripe_running = 0;
    start_request = 0;
    start_wait = 0;
    gaps = 0;
    width = 8;
    height = 8;
    batch_count = 0;
    batches_issued = 0;
    last_issue = -100;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int s = 0; s < STRIPES; s++) begin
      int windows_total;
      int stalls_before;
      int start_cycle;

      @(negedge clk);
      width = stripe_width_list[s];
      height = stripe_height_list[s];
      gaps = stripe_gaps_list[s];
      windows_total = width / 2 - 3;
      batch_count = (height - 6) / 2 * ((windows_total + LANES - 1) / LANES);
      batches_issued = 0;
      seen.delete();
      stalls_before = stall_cycles;
      start_cycle = cycle;
      for (int m = 0; m < 8; m++) begin
        store_accesses[m] = 0;
        peak_window[m] = 0;
        window_busy[m].delete();
      end
      max_backlog = 0;
      min_slack = 1000;
      start_request = 1;
      while (!stripe_running) begin
        @(posedge clk);
      end

      // until every sample has reached the normalizer
      timeout = 0;
      while (seen.num() < width * height && timeout < 200000) begin
        @(posedge clk);
        timeout++;
      end
      stripe_running = 0;
      repeat (4) @(posedge clk);

      expected_latency = LANE_DELAY + 9;
      if (seen.num() != width * height) begin
        errors++;
        $display("ERROR stripe %0dx%0d: %0d of %0d samples reached the normalizer", width, height, seen.num(), width * height);
      end
      if (core_max_latency != 8'(expected_latency)) begin
        errors++;
        $display("ERROR stripe %0dx%0d: MAX_LATENCY %0d, expected %0d", width, height, core_max_latency, expected_latency);
      end
      begin
        int busiest;
        int peak;

        busiest = 0;
        peak = 0;
        for (int m = 0; m < 8; m++) begin
          if (store_accesses[m] > busiest) begin
            busiest = store_accesses[m];
          end
          if (peak_window[m] > peak) begin
            peak = peak_window[m];
          end
        end
        $display("stripe %0dx%0d gaps %0d: %0d cycles, %0d batches, stall %0d, latency %0d, busiest macro %0d accesses, peak %0d in 16 cycles, read backlog %0d, fill slack %0d cycles",
          width, height, gaps, cycle - start_cycle, batch_count, stall_cycles - stalls_before, core_max_latency,
          busiest, peak, max_backlog, min_slack);
      end
    end

    $display("%0d sums checked, %0d errors", checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
