// Unit testbench of dnr_normalizer with a cycle model of the sequencer, the tile drains,
// the store flush and the line buffer.
`timescale 1ns / 1ps

module normalizer_tb;

  localparam int LANES = 3;
  localparam int SPAN = 2 * LANES + 6;
  localparam int ROOM = 240;
  localparam int DIRECT_WIDTH = 96;
  localparam int READOUT_QUEUE = 8;

  logic clk = 1'b0;
  logic reset_pin = 1'b0;
  logic rst_n = 1'b0;
  logic reset_stage1 = 1'b0;
  logic port_enable;
  logic pin_seen = 1'b0;

  // reset pipeline as in the top
  always @(posedge clk) begin
    reset_stage1 <= reset_pin;
    rst_n <= reset_stage1;
    pin_seen <= reset_pin;
  end

  assign port_enable = reset_pin && reset_stage1 && rst_n;

  always #0.5 clk = !clk;

  logic              stripe_start = 1'b0;
  logic [9:0]        stripe_width = '0;
  logic [11:0]       stripe_height = '0;
  logic              stripe_done;
  logic              drain_valid = 1'b0;
  logic              drain_row = 1'b0;
  logic [11:0]       drain_r0 = '0;
  logic [9:0]        drain_col = '0;
  logic [3:0]        drain_count = '0;
  logic [SPAN*34-1:0] drain_sums = '0;
  logic              flush_valid = 1'b0;
  logic              flush_ready;
  logic [11:0]       flush_row = '0;
  logic [7:0]        flush_word = '0;
  logic [1:0]        flush_count = '0;
  logic [101:0]      flush_sums = '0;
  logic [1:0]        park_wr_valid;
  logic [2*12-1:0]   park_wr_row;
  logic [2*10-1:0]   park_wr_macro;
  logic [2*7-1:0]    park_wr_word;
  logic [2*60-1:0]   park_wr_data;
  logic              park_rd_valid;
  logic [11:0]       park_rd_row;
  logic [9:0]        park_rd_macro;
  logic [6:0]        park_rd_word;
  logic [59:0]       park_rd_data = '0;
  logic              park_rd_data_valid = 1'b0;
  logic              park_rd_done;
  logic [79:0]       tdata;
  logic              tvalid;
  logic              tuser;
  logic              tlast;
  logic              tready = 1'b0;

  dnr_normalizer #(.LANES(LANES)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_enable       (port_enable),
    .stripe_start      (stripe_start),
    .stripe_width      (stripe_width),
    .stripe_height     (stripe_height),
    .stripe_done       (stripe_done),
    .norm_drain_valid  (drain_valid),
    .norm_drain_row    (drain_row),
    .norm_drain_r0     (drain_r0),
    .norm_drain_col    (drain_col),
    .norm_drain_count  (drain_count),
    .norm_drain_sums   (drain_sums),
    .flush_valid       (flush_valid),
    .flush_ready       (flush_ready),
    .flush_row         (flush_row),
    .flush_word        (flush_word),
    .flush_count       (flush_count),
    .flush_sums        (flush_sums),
    .park_wr_valid     (park_wr_valid),
    .park_wr_row       (park_wr_row),
    .park_wr_macro     (park_wr_macro),
    .park_wr_word      (park_wr_word),
    .park_wr_data      (park_wr_data),
    .park_rd_valid     (park_rd_valid),
    .park_rd_row       (park_rd_row),
    .park_rd_macro     (park_rd_macro),
    .park_rd_word      (park_rd_word),
    .park_rd_data      (park_rd_data),
    .park_rd_data_valid(park_rd_data_valid),
    .park_rd_done      (park_rd_done),
    .m_axis_pix_tdata  (tdata),
    .m_axis_pix_tvalid (tvalid),
    .m_axis_pix_tuser  (tuser),
    .m_axis_pix_tlast  (tlast),
    .m_axis_pix_tready (tready)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL %s at cycle %0t", message, $time);
  endtask

  // stripe contents: one 34-bit sum per sample
  int width;
  int height;
  logic [33:0] sums [][];

  function automatic int expected(input logic [33:0] entry);
    longint weight = longint'(entry[33:23]);
    longint sum = longint'(signed'(entry[22:0]));
    longint numerator = 2 * sum + weight;
    longint quotient = numerator / (2 * weight);
    if (numerator % (2 * weight) != 0 && numerator < 0) quotient--;
    if (quotient < 0) return 0;
    if (quotient > 1023) return 1023;
    return int'(quotient);
  endfunction

  function automatic logic [33:0] random_sum();
    int weight = $urandom_range(1, 1024);
    int pick = $urandom_range(0, 19);
    int sum;
    if (pick == 0) sum = -$urandom_range(1, 1 << 20);
    else if (pick == 1) sum = $urandom_range(1024 * weight, (1 << 22) - 1);
    else if (pick == 2) sum = int'($urandom_range(0, (1 << 23) - 1)) - (1 << 22);
    else sum = $urandom_range(0, 1024 * weight - 1);
    return {11'(weight), 23'(sum)};
  endfunction

  // run settings
  int drain_delay = 37;
  int row1_lag = 1;
  int ready_percent = 100;
  int hold_off_per_mille = 0;
  int hold_cycles = 0;
  int sizes [6][2] = '{'{8, 8}, '{8, 16}, '{16, 8}, '{16, 16}, '{768, 8}, '{768, 16}};
  int flush_gap_percent = 0;
  int readout_wait = 3;

  // sequencer and tile model
  typedef struct {
    longint cycle;
    int row;
    int r0;
    int col;
    int count;
  } drain_t;

  drain_t drains [2][$];
  longint cycle = 0;
  longint next_issue;
  bit running = 1'b0;
  int pass_r0;
  int batch;
  int batches;
  bit released [];
  longint release_stalls;
  longint last_drain_cycle;
  bit flushing = 1'b0;
  int flush_row_index;
  int flush_word_index;
  longint flush_start;
  longint stripe_begin;
  longint stripe_end;

  // flush pacing: flush samples taken in but not yet sent
  int flush_held;
  int flush_held_peak;
  longint flush_ready_low;

  // line buffer model: written words and release state per stripe row
  typedef struct {
    int row;
    int word;
    longint request;
    longint ready;
  } readout_t;

  logic [59:0] line_buffer [10][128];
  bit written [][];
  int returned [];
  readout_t readout_queue [$];
  int readout_queue_peak;
  bit serve_pending = 1'b0;
  logic [59:0] serve_data;
  int served_row;
  int done_row;
  int last_parked;
  int read_row = -1;
  longint read_start [];
  longint longest_readout;
  longint shortest_latency;
  longint longest_latency;

  // output checking
  int out_row;
  int out_col;
  bit expect_done = 1'b0;
  bit done_seen = 1'b0;
  logic [79:0] held_data;
  logic held_user;
  logic held_last;
  bit held = 1'b0;
  longint beats;

  always @(posedge clk) begin
    cycle++;
    drain_valid <= 1'b0;

    // batch issue
    // Pass r0 needs rows r0+6 and r0+7 in the line buffer, and their macros are free once rows
    // r0-4 and r0-3 have been read out.
    if (running && cycle >= next_issue) begin
      automatic int first_last = 6 * batch;
      automatic int count = (batch == batches - 1) ? width - first_last : 2 * LANES;
      automatic bit release_ok = (pass_r0 < 4) || (released[pass_r0 - 4] && released[pass_r0 - 3]);
      if (!release_ok) begin
        release_stalls++;
      end else begin
        drains[0].push_back('{cycle + drain_delay, 0, pass_r0, first_last, count});
        drains[1].push_back('{cycle + drain_delay + row1_lag, 1, pass_r0, first_last, count});
        next_issue = cycle + 8;
        batch++;
        if (batch == batches) begin
          batch = 0;
          pass_r0 += 2;
          if (pass_r0 > height - 8) running = 1'b0;
        end
      end
    end

    // drains; row 0 goes first when both are due
    if ((drains[0].size() != 0 && drains[0][0].cycle <= cycle) || (drains[1].size() != 0 && drains[1][0].cycle <= cycle)) begin
      automatic drain_t event_ = (drains[0].size() != 0 && drains[0][0].cycle <= cycle) ? drains[0].pop_front()
                                                                                        : drains[1].pop_front();
      drain_valid <= 1'b1;
      drain_row <= event_.row[0];
      drain_r0 <= 12'(event_.r0);
      drain_col <= 10'(event_.col);
      drain_count <= 4'(event_.count);
      for (int i = 0; i < SPAN; i++) begin
        drain_sums[34*i +: 34] <= (i < event_.count) ? sums[event_.r0 + event_.row][event_.col + i] : 34'($urandom);
      end
      last_drain_cycle = cycle;
      if (!running && drains[0].size() == 0 && drains[1].size() == 0) begin
        flushing = 1'b1;
        flush_start = cycle + 12;
        flush_row_index = height - 6;
        flush_word_index = 0;
      end
    end

    // flush
    if (flush_valid && flush_ready) begin
      if (flush_row_index > last_parked) flush_held += int'(flush_count);
      flush_word_index++;
      if (3 * flush_word_index >= width) begin
        flush_word_index = 0;
        flush_row_index++;
        if (flush_row_index == height) flushing = 1'b0;
      end
    end
    if (flushing && !flush_ready) flush_ready_low++;
    if (flushing && cycle >= flush_start && $urandom_range(1, 100) > flush_gap_percent) begin
      automatic int count = width - 3 * flush_word_index;
      if (count > 3) count = 3;
      flush_valid <= 1'b1;
      flush_row <= 12'(flush_row_index);
      flush_word <= 8'(flush_word_index);
      flush_count <= 2'(count);
      for (int i = 0; i < 3; i++) begin
        flush_sums[34*i +: 34] <= (i < count) ? sums[flush_row_index][3 * flush_word_index + i] : 34'($urandom);
      end
    end else begin
      flush_valid <= 1'b0;
    end

    // line buffer: parking writes, even rows on port 0 and odd rows on port 1
    for (int port = 0; port < 2; port++) begin
      if (park_wr_valid[port]) begin
        automatic int row = int'(park_wr_row[12*port +: 12]);
        automatic int word = int'(park_wr_word[7*port +: 7]);
        if (row >= height || row % 2 != port || row > last_parked) begin
          fail($sformatf("park write to row %0d on port %0d", row, port));
        end else if (park_wr_macro[10*port +: 10] != 10'(1 << (row % 10))) begin
          fail($sformatf("park write to row %0d in macro %b", row, park_wr_macro[10*port +: 10]));
        end else if (word * 6 >= width) begin
          fail($sformatf("park write to word %0d of row %0d", word, row));
        end else begin
          if (row >= 10 && !released[row - 10]) begin
            fail($sformatf("park write to row %0d before row %0d left its macro", row, row - 10));
          end
          if (written[row][word]) begin
            fail($sformatf("row %0d word %0d parked twice", row, word));
          end
          line_buffer[row % 10][word] = park_wr_data[60*port +: 60];
          written[row][word] = 1'b1;
        end
      end
    end

    // line buffer: readout
    // Requests queue in order, and each is served after a random wait on top of the line
    // buffer's shortest path, as the fetch may hold the macro. Data comes two cycles after
    // the serve.
    park_rd_data_valid <= serve_pending && rst_n;
    park_rd_data <= serve_pending ? serve_data : {$urandom, $urandom};
    if (serve_pending && rst_n) begin
      returned[served_row]++;
    end
    serve_pending = 1'b0;
    if (!rst_n) readout_queue.delete();
    if (readout_queue.size() != 0 && readout_queue[0].ready <= cycle) begin
      automatic readout_t request = readout_queue.pop_front();
      serve_pending = 1'b1;
      serve_data = line_buffer[request.row % 10][request.word];
      served_row = request.row;
      if (cycle + 2 - request.request < shortest_latency) shortest_latency = cycle + 2 - request.request;
      if (cycle + 2 - request.request > longest_latency) longest_latency = cycle + 2 - request.request;
    end
    if (park_rd_valid && rst_n) begin
      automatic int row = int'(park_rd_row);
      if (row != read_row) read_start[row] = cycle;
      read_row = row;
      if (row > last_parked || !written[row][park_rd_word] || released[row]) begin
        fail($sformatf("readout of row %0d word %0d before it was parked or after release", row,
                       park_rd_word));
      end
      if (park_rd_macro != 10'(1 << (row % 10))) begin
        fail($sformatf("readout of row %0d from macro %b", row, park_rd_macro));
      end
      readout_queue.push_back('{row, int'(park_rd_word), cycle, cycle + 1 + $urandom_range(0, readout_wait)});
      if (readout_queue.size() > READOUT_QUEUE) fail("readout queue overflow");
      if (readout_queue.size() > readout_queue_peak) readout_queue_peak = readout_queue.size();
    end
    if (park_rd_done) begin
      automatic int row = done_row;
      done_row++;
      if (row < height && cycle - read_start[row] > longest_readout) longest_readout = cycle - read_start[row];
      if (row >= height || released[row]) begin
        fail($sformatf("park_rd_done for row %0d", row));
      end else if (returned[row] != (width + 5) / 6) begin
        fail($sformatf("park_rd_done for row %0d with %0d words returned", row, returned[row]));
      end else begin
        released[row] = 1'b1;
      end
      for (int word = 0; word < 128; word++) line_buffer[row % 10][word] = {$urandom, $urandom};
    end

    // output checks
    // the output stops from the first edge that samples the reset pin low
    if (!pin_seen && tvalid) fail("tvalid high after the reset pin was sampled low");

    // a core reset may drop a beat that was held
    if (held && pin_seen) begin
      if (!tvalid || tdata !== held_data || tuser !== held_user || tlast !== held_last) begin
        fail("output beat changed under backpressure");
      end
    end
    held = tvalid && !tready;
    held_data = tdata;
    held_user = tuser;
    held_last = tlast;

    if (tvalid && tready) begin
      beats++;
      if (!expect_done || out_row >= height) begin
        fail("beat outside a stripe");
      end else begin
        for (int i = 0; i < 8; i++) begin
          automatic int want = expected(sums[out_row][out_col + i]);
          if (int'(tdata[10*i +: 10]) != want) begin
            fail($sformatf("row %0d column %0d: got %0d, expected %0d", out_row, out_col + i,
                           tdata[10*i +: 10], want));
          end
        end
        if (tuser !== (out_row == 0 && out_col == 0)) fail($sformatf("tuser at row %0d column %0d", out_row, out_col));
        if (tlast !== (out_col + 8 == width)) fail($sformatf("tlast at row %0d column %0d", out_row, out_col));
        if (out_row > last_parked) flush_held -= 8;
        out_col += 8;
        if (out_col == width) begin
          out_col = 0;
          out_row++;
          if (out_row == height) stripe_end = cycle;
        end
      end
    end

    if (stripe_done) begin
      if (!expect_done || out_row != height || done_seen) fail("stripe_done");
      done_seen = 1'b1;
    end

    // The FIFO room is internal, so we read the counter behind flush_ready. The output register
    // and its skid entry can hold two beats beyond the FIFO.
    if (dut.room > ROOM) fail($sformatf("FIFO room %0d", dut.room));
    if (flush_held > ROOM + 16) fail($sformatf("%0d flush samples taken beyond the FIFO room", flush_held));
    if (flush_held > flush_held_peak) flush_held_peak = flush_held;

    // sink
    if (hold_off_per_mille != 0 && $urandom_range(0, 999) < hold_off_per_mille) begin
      tready <= 1'b0;
      hold_cycles = $urandom_range(50, 600);
    end else if (hold_cycles > 0) begin
      hold_cycles--;
      tready <= 1'b0;
    end else begin
      tready <= $urandom_range(1, 100) <= ready_percent;
    end
  end

  task automatic run_stripe(input int stripe_w, input int stripe_h);
    width = stripe_w;
    height = stripe_h;
    last_parked = (width > DIRECT_WIDTH) ? height - 6 : height - 7;
    done_row = 0;
    sums = new[height];
    written = new[height];
    released = new[height];
    read_start = new[height];
    read_row = -1;
    returned = new[height];
    for (int row = 0; row < height; row++) begin
      sums[row] = new[width];
      written[row] = new[128];
      for (int col = 0; col < width; col++) sums[row][col] = random_sum();
    end

    // The fetch holds the geometry from the cycle before stripe_start.
    @(negedge clk);
    stripe_width = 10'(width);
    stripe_height = 12'(height);
    @(negedge clk);
    stripe_start = 1'b1;
    @(negedge clk);
    stripe_start = 1'b0;

    out_row = 0;
    out_col = 0;
    expect_done = 1'b1;
    done_seen = 1'b0;
    longest_readout = 0;
    shortest_latency = 1 << 30;
    longest_latency = 0;
    readout_queue_peak = 0;
    release_stalls = 0;
    flush_held = 0;
    flush_held_peak = 0;
    flush_ready_low = 0;
    pass_r0 = 0;
    batch = 0;
    batches = (width / 2 - 3 + LANES - 1) / LANES;
    next_issue = cycle + 20;
    stripe_begin = next_issue;
    running = 1'b1;

    while (!done_seen) @(negedge clk);
    expect_done = 1'b0;
    repeat (4) @(negedge clk);
    if (dut.room != ROOM) fail($sformatf("FIFO room not returned: %0d", dut.room));
    if (flushing || drains[0].size() != 0 || drains[1].size() != 0) fail("stripe ended before its inputs");
    if (readout_queue.size() != 0 || serve_pending) fail("readout requests left over");
    if (out_row == height) begin
      for (int row = 0; row <= last_parked; row++) begin
        if (!released[row]) fail($sformatf("row %0d never released", row));
      end
      $display("stripe %0d x %0d: %0d cycles, %0d release stalls, readout %0d cycles, %0.1f cycles a pass",
               width, height, stripe_end - stripe_begin, release_stalls, longest_readout,
               real'(flush_start - stripe_begin) / real'((height - 6) / 2));
      $display("  readout latency %0d..%0d cycles, queue up to %0d, flush held up to %0d samples, flush_ready low %0d cycles",
               shortest_latency, longest_latency, readout_queue_peak, flush_held_peak, flush_ready_low);
    end
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drain_delay=%d", drain_delay));
    void'($value$plusargs("readout_wait=%d", readout_wait));
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    reset_pin = 1'b1;
    repeat (3) @(negedge clk);
    if (dut.room != ROOM) fail("FIFO room after reset");

    // always ready: pass time must stay at the batch rate
    ready_percent = 100;
    run_stripe(768, 24);
    if (release_stalls != 0) fail("release stalls with the sink always ready");
    run_stripe(768, 8);
    run_stripe(8, 8);
    run_stripe(16, 16);

    // random backpressure and gaps
    ready_percent = 60;
    flush_gap_percent = 30;
    foreach (sizes[i]) run_stripe(sizes[i][0], sizes[i][1]);

    // row-1 drains far behind row 0, so the readout has to wait for parked words
    ready_percent = 100;
    flush_gap_percent = 0;
    row1_lag = 40;
    run_stripe(8, 16);
    run_stripe(24, 16);
    run_stripe(768, 8);
    row1_lag = 1;

    // long hold-offs
    ready_percent = 90;
    hold_off_per_mille = 3;
    run_stripe(768, 16);
    run_stripe(16, 8);
    hold_off_per_mille = 0;

    // core reset in the middle of a stripe, then a clean stripe
    fork
      run_stripe(768, 16);
      begin
        repeat (3000) @(negedge clk);
        reset_pin = 1'b0;
        @(negedge clk);
        running = 1'b0;
        flushing = 1'b0;
        drains[0].delete();
        drains[1].delete();
        expect_done = 1'b0;
        done_seen = 1'b1;
        repeat (3) @(negedge clk);
        reset_pin = 1'b1;
      end
    join
    repeat (3) @(negedge clk);
    if (tvalid || dut.room != ROOM) fail("state after core reset");
    ready_percent = 80;
    run_stripe(16, 16);

    $display("normalizer_tb: %0d beats, %0d errors", beats, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL watchdog at output row %0d column %0d", out_row, out_col);
    $finish;
  end

endmodule
