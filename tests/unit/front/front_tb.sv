// Front-end testbench, with a stub of the normalizer's parking and readout.
module front_tb;

  import dnr_pkg::*;

  localparam int MAX_WIDTH_SAMPLES = 768;
  localparam int MAX_HEIGHT_ROWS = 1088;

  // run settings
  int width;
  int height;
  int seed;
  int stripes;
  int store_gap;
  int test_errors;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_enable;

  always #5 clk = !clk;

  // stimulus memories
  int picture [MAX_HEIGHT_ROWS][MAX_WIDTH_SAMPLES];
  int qp_map [MAX_HEIGHT_ROWS / 8][MAX_WIDTH_SAMPLES / 8];
  int expected_map [MAX_HEIGHT_ROWS / 8][MAX_WIDTH_SAMPLES / 8];
  logic [15:0] table_value [64];

  // DUT signals
  logic [79:0]  pix_tdata;
  logic         pix_tvalid;
  logic         pix_tuser;
  logic         pix_tlast;
  logic         pix_tready;
  logic [7:0]   qp_tdata;
  logic         qp_tvalid = 1'b0;
  logic         qp_tuser;
  logic         qp_tlast;
  logic         qp_tready;
  logic         cfg_enable;
  logic [9:0]   cfg_width;
  logic [11:0]  cfg_height;
  logic [64*16-1:0] cfg_threshold;

  logic         first_beat;
  logic         pix_error;
  logic         qp_error;
  logic         start_enable;
  logic         stripe_busy;
  logic         stripe_start;
  logic [9:0]   stripe_width;
  logic [11:0]  stripe_height;
  logic         stripe_done;
  logic [9:0]   pending_width;
  logic [11:0]  pending_height;
  logic [9:0]   fetch_read_enable;
  logic [69:0]  fetch_read_word;
  logic [599:0] fetch_read_data;
  logic [11:0]  fetch_released_rows;
  logic [11:0]  written_rows;
  logic [6:0]   written_words;
  logic [1:0]   park_wr_valid;
  logic [2*12-1:0] park_wr_row;
  logic [2*10-1:0] park_wr_macro;
  logic [2*7-1:0]  park_wr_word;
  logic [2*60-1:0] park_wr_data;
  logic         park_rd_valid;
  logic [11:0]  park_rd_row;
  logic [9:0]   park_rd_macro;
  logic [6:0]   park_rd_word;
  logic [59:0]  park_rd_data;
  logic         park_rd_data_valid;
  logic         park_rd_done;
  logic [2*12-1:0] park_next_row;
  logic         qp_request_valid;
  logic         qp_request_ready;
  logic [11:0]  qp_request_r0;
  logic [9:0]   qp_request_column;
  logic         qp_request_pass_end;
  logic         qp_request_stripe_end;
  logic         qp_response_valid;
  logic [6*LANES-1:0] qp_response_qp;
  logic [LANES-1:0]   lane_in_valid;
  logic [LANES-1:0]   lane_in_first;
  logic [LANES*80-1:0] lane_in_row;
  logic [LANES*16-1:0] lane_in_threshold;
  logic [LANES-1:0]   lane_clock_enable;
  logic         batch_issue;
  logic [11:0]  batch_r0;
  logic [6:0]   batch_index;
  logic         batch_last;
  logic [2:0]   batch_windows;
  logic         store_ok;
  logic         core_stripe_toggle;
  logic         core_done_toggle;
  logic         core_error_toggle;
  logic [31:0]  core_stall_cycles;

  assign port_enable = rst_n;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      cfg_threshold[16*i +: 16] = table_value[i];
    end
  end

  dnr_line_buffer u_line_buffer (
    .clk (clk), .rst_n (rst_n), .port_enable (port_enable),
    .s_axis_pix_tdata (pix_tdata), .s_axis_pix_tvalid (pix_tvalid),
    .s_axis_pix_tuser (pix_tuser), .s_axis_pix_tlast (pix_tlast), .s_axis_pix_tready (pix_tready),
    .start_enable (start_enable), .stripe_busy (stripe_busy),
    .pending_width (pending_width), .pending_height (pending_height),
    .stripe_width (stripe_width),
    .first_beat (first_beat), .pix_error (pix_error),
    .fetch_read_enable (fetch_read_enable), .fetch_read_word (fetch_read_word),
    .fetch_read_data (fetch_read_data), .fetch_released_rows (fetch_released_rows),
    .written_rows (written_rows), .written_words (written_words),
    .park_wr_valid (park_wr_valid), .park_wr_row (park_wr_row), .park_wr_macro (park_wr_macro),
    .park_wr_word (park_wr_word), .park_wr_data (park_wr_data), .park_rd_valid (park_rd_valid),
    .park_rd_row (park_rd_row), .park_rd_macro (park_rd_macro), .park_rd_word (park_rd_word),
    .park_next_row (park_next_row), .park_rd_data (park_rd_data),
    .park_rd_data_valid (park_rd_data_valid), .park_rd_done (park_rd_done)
  );

  dnr_qp_buffer u_qp_buffer (
    .clk (clk), .rst_n (rst_n), .port_enable (port_enable),
    .s_axis_qp_tdata (qp_tdata), .s_axis_qp_tvalid (qp_tvalid), .s_axis_qp_tuser (qp_tuser),
    .s_axis_qp_tlast (qp_tlast), .s_axis_qp_tready (qp_tready),
    .stripe_start (stripe_start), .stripe_width (stripe_width), .stripe_height (stripe_height),
    .qp_error (qp_error),
    .qp_request_valid (qp_request_valid), .qp_request_ready (qp_request_ready),
    .qp_request_r0 (qp_request_r0), .qp_request_column (qp_request_column),
    .qp_request_pass_end (qp_request_pass_end), .qp_request_stripe_end (qp_request_stripe_end),
    .qp_response_valid (qp_response_valid), .qp_response_qp (qp_response_qp)
  );

  dnr_window_fetch u_window_fetch (
    .clk (clk), .rst_n (rst_n), .port_enable (port_enable), .reset_pin_sampled (rst_n), .cfg_rst_n (1'b1), .event_rst_n (rst_n), .cfg_cycle_start (1'b1),
    .cfg_enable (cfg_enable), .cfg_width (cfg_width), .cfg_height (cfg_height),
    .cfg_threshold (cfg_threshold),
    .first_beat (first_beat), .pix_error (pix_error), .qp_error (qp_error),
    .stripe_done (stripe_done), .start_enable (start_enable), .stripe_busy (stripe_busy),
    .stripe_start (stripe_start), .stripe_width (stripe_width), .stripe_height (stripe_height),
    .pending_width (pending_width), .pending_height (pending_height),
    .fetch_read_enable (fetch_read_enable), .fetch_read_word (fetch_read_word),
    .fetch_read_data (fetch_read_data), .fetch_released_rows (fetch_released_rows),
    .written_rows (written_rows), .written_words (written_words),
    .qp_request_valid (qp_request_valid), .qp_request_ready (qp_request_ready),
    .qp_request_r0 (qp_request_r0), .qp_request_column (qp_request_column),
    .qp_request_pass_end (qp_request_pass_end), .qp_request_stripe_end (qp_request_stripe_end),
    .qp_response_valid (qp_response_valid), .qp_response_qp (qp_response_qp),
    .lane_in_valid (lane_in_valid), .lane_in_first (lane_in_first), .lane_in_row (lane_in_row),
    .lane_in_threshold (lane_in_threshold), .lane_clock_enable (lane_clock_enable),
    .batch_issue (batch_issue), .batch_r0 (batch_r0), .batch_index (batch_index),
    .batch_last (batch_last), .batch_windows (batch_windows), .store_ok (store_ok),
    .core_stripe_toggle (core_stripe_toggle), .core_done_toggle (core_done_toggle),
    .core_error_toggle (core_error_toggle), .core_stall_cycles (core_stall_cycles)
  );

  // failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  // pixel stimulus, with a tlast flip and a stray tuser on chosen beats
  int pix_beat;
  int pix_total;
  int tlast_flip_beat = -1;
  int stray_user_beat = -1;

  function automatic logic [79:0] beat_data(int beat);
    int row;
    int column;
    logic [79:0] data;
    row = beat / (width / 8);
    column = 8 * (beat % (width / 8));
    for (int j = 0; j < 8; j++) begin
      data[10*j +: 10] = 10'(picture[row][column + j]);
    end
    return data;
  endfunction

  assign pix_tvalid = pix_beat < pix_total;
  assign pix_tdata = beat_data(pix_beat < pix_total ? pix_beat : 0);
  assign pix_tuser = pix_beat == 0 || pix_beat == stray_user_beat;
  assign pix_tlast = ((pix_beat % (width / 8)) == width / 8 - 1) != (pix_beat == tlast_flip_beat);

  always @(posedge clk) begin
    if (pix_tvalid && pix_tready) begin
      pix_beat <= pix_beat + 1;
    end
  end

  // QP stimulus, any sequence of QPs with their tuser and tlast
  typedef struct {
    int value;
    bit user;
    bit last;
  } qp_entry_t;

  qp_entry_t qp_stream [$];

  always @(posedge clk) begin
    if (!qp_tvalid || qp_tready) begin
      if (qp_stream.size() > 0) begin
        qp_entry_t entry;
        entry = qp_stream.pop_front();
        qp_tvalid <= 1'b1;
        qp_tdata <= 8'(entry.value);
        qp_tuser <= entry.user;
        qp_tlast <= entry.last;
      end else begin
        qp_tvalid <= 1'b0;
      end
    end
  end

  function automatic void push_qp(int value, bit user, bit last);
    qp_entry_t entry;
    entry.value = value;
    entry.user = user;
    entry.last = last;
    qp_stream.push_back(entry);
  endfunction

  // Sends block rows first_row to last_row of the map, the first with tuser if asked.
  function automatic void push_map_rows(int first_row, int last_row, bit with_user);
    for (int r = first_row; r <= last_row; r++) begin
      for (int c = 0; c < width / 8; c++) begin
        push_qp(qp_map[r][c], with_user && r == first_row && c == 0, c == width / 8 - 1);
      end
    end
  endfunction

  // batch bookkeeping
  typedef struct {
    int r0;
    int index;
    int windows;
    int last;
    int issue_time;
  } batch_record_t;

  batch_record_t issued [$];
  batch_record_t aligning;
  int align_row = -1;
  int rows_checked;
  int readout_checked;
  int batches_issued;
  int first_issue_cycle;
  int last_issue_cycle;
  int cycle;
  int first_beat_cycle;
  int expected_r0;
  int expected_index;
  int batches_per_pass;
  int passes;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int window_qp(int r0, int c0);
    int best;
    best = 0;
    for (int r = r0 / 8; r <= (r0 + 7) / 8; r++) begin
      for (int c = c0 / 8; c <= (c0 + 7) / 8; c++) begin
        int value;
        value = expected_map[r][c] > 63 ? 63 : expected_map[r][c];
        if (value > best) begin
          best = value;
        end
      end
    end
    return best;
  endfunction

  always @(posedge clk) begin
    if (rst_n && batch_issue) begin
      batch_record_t record;
      int windows_left;
      record.r0 = int'(batch_r0);
      record.index = int'(batch_index);
      record.windows = int'(batch_windows);
      record.last = int'(batch_last);
      record.issue_time = cycle;
      issued.push_back(record);
      if (batches_issued == 0) begin
        first_issue_cycle = cycle;
      end
      last_issue_cycle = cycle;
      batches_issued++;

      // order and descriptor; batch_index is 7 bits wide, which two lanes overflow at W = 768
      if (record.r0 != expected_r0 || record.index != expected_index % 128) begin
        fail($sformatf("batch (%0d, %0d) issued, expected (%0d, %0d)",
                       record.r0, record.index, expected_r0, expected_index));
      end
      record.index = expected_index;
      issued[$].index = expected_index;
      windows_left = (width / 2 - 3) - LANES * record.index;
      if (record.windows != (windows_left < LANES ? windows_left : LANES)) begin
        fail($sformatf("batch (%0d, %0d) has %0d windows", record.r0, record.index, record.windows));
      end
      if (record.last != (record.index == batches_per_pass - 1)) begin
        fail($sformatf("batch (%0d, %0d) last flag %0d", record.r0, record.index, record.last));
      end
      if (!store_ok_before) begin
        fail($sformatf("batch (%0d, %0d) issued without the store", record.r0, record.index));
      end
      if (record.last) begin
        expected_index = 0;
        expected_r0 = expected_r0 + 2;
      end else begin
        expected_index = expected_index + 1;
      end
    end
  end

  // lane rows against the picture
  always @(posedge clk) begin
    if (rst_n && lane_in_valid[0]) begin
      if (lane_in_first[0]) begin
        if (issued.size() == 0) begin
          fail("lane row without an issued batch");
        end else begin
          aligning = issued.pop_front();
          align_row = 0;
          if (cycle - aligning.issue_time != (LANES == 3 ? 2 : 3) + 2) begin
            fail($sformatf("row 0 reached the lanes %0d cycles after issue",
                           cycle - aligning.issue_time));
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        int c0;
        c0 = 2 * LANES * aligning.index + 2 * l;
        if (l < aligning.windows) begin
          if (!lane_in_valid[l] || lane_in_first[l] != (align_row == 0)) begin
            fail($sformatf("lane %0d valid or first wrong", l));
          end
          for (int j = 0; j < 8; j++) begin
            int got;
            int want;
            got = int'(lane_in_row[80*l + 10*j +: 10]);
            want = picture[aligning.r0 + align_row][c0 + j];
            if (got != want) begin
              fail($sformatf("batch (%0d, %0d) lane %0d row %0d sample %0d: %0d, expected %0d",
                             aligning.r0, aligning.index, l, align_row, j, got, want));
            end
          end
          if (align_row == 0 &&
              lane_in_threshold[16*l +: 16] != table_value[window_qp(aligning.r0, c0)]) begin
            fail($sformatf("batch (%0d, %0d) lane %0d threshold %0h, expected %0h",
                           aligning.r0, aligning.index, l, lane_in_threshold[16*l +: 16],
                           table_value[window_qp(aligning.r0, c0)]));
          end
        end else if (lane_in_valid[l]) begin
          fail($sformatf("lane %0d valid beyond the batch's windows", l));
        end
        if (lane_in_valid[l] && !lane_clock_enable[l]) begin
          fail($sformatf("lane %0d clock gate closed on a valid row", l));
        end
      end
      align_row++;
      rows_checked++;
    end
  end

  // normalizer stub
  // Both rows of a pass are parked word by word, 50 cycles behind the batch that completes the
  // word, while the fetch still reads later words of the same macros. Rows are read back in
  // raster order with up to 8 words in flight, and park_rd_done follows the row's last word.
  // park_next_row gives each port's next row once a row's last word has been written.
  // Requests skip random cycles, so that they meet the fetch in every phase of its batch.
  typedef struct {
    int row;
    int word;
    int ready_time;
  } park_job_t;

  localparam int PARK_DELAY = 50;
  localparam int READOUT_IN_FLIGHT = 8;

  park_job_t park_jobs [2][$];
  int pass_batches;
  int pass_words;
  int parked_time [int];
  int readout_row;
  int readout_word;
  int in_flight;
  int readouts_done;
  int words_per_row;
  int pending_checks [$];
  int pending_times [$];
  int shortest_latency;
  int longest_latency;
  bit released_by_readout [MAX_HEIGHT_ROWS];
  int words_read_out [MAX_HEIGHT_ROWS];
  bit fully_parked [MAX_HEIGHT_ROWS];

  function automatic logic [59:0] park_pattern(int row, int word);
    return {row[11:0], word[6:0], 41'(row * 977 + word * 131 + 5)};
  endfunction

  always @(posedge clk) begin
    park_wr_valid <= 2'b00;
    park_rd_valid <= 1'b0;
    park_rd_done <= 1'b0;
    if (!rst_n || stripe_start) begin
      park_jobs[0].delete();
      park_jobs[1].delete();
      parked_time.delete();
      pass_batches = 0;
      pass_words = 0;
      readout_row = 0;
      readout_word = 0;
      in_flight = 0;
      pending_checks.delete();
      pending_times.delete();
      shortest_latency = 1 << 30;
      longest_latency = 0;
      for (int r = 0; r < MAX_HEIGHT_ROWS; r++) begin
        released_by_readout[r] = 1'b0;
        words_read_out[r] = 0;
        fully_parked[r] = 1'b0;
      end
      park_next_row <= {12'd1, 12'd0};
    end else begin
      bit row_finished;
      row_finished = 1'b0;

      // words completed by the batch
      if (batch_issue) begin
        int words_done;
        pass_batches++;
        words_done = batch_last ? words_per_row : 2 * LANES * pass_batches / 6;
        for (int w = pass_words; w < words_done; w++) begin
          park_jobs[0].push_back('{int'(batch_r0), w, cycle + PARK_DELAY});
          park_jobs[1].push_back('{int'(batch_r0) + 1, w, cycle + PARK_DELAY + 1});
        end
        pass_words = batch_last ? 0 : words_done;
        if (batch_last) pass_batches = 0;
      end

      // parking, one word a cycle on each port
      for (int port = 0; port < 2; port++) begin
        if (park_wr_valid[port] && int'(park_wr_word[7*port +: 7]) == words_per_row - 1) begin
          park_next_row[12*port +: 12] <= park_wr_row[12*port +: 12] + 12'd2;
          fully_parked[park_wr_row[12*port +: 12]] = 1'b1;
        end
        if (park_jobs[port].size() > 0 && park_jobs[port][0].ready_time <= cycle) begin
          park_job_t job;
          job = park_jobs[port].pop_front();
          park_wr_valid[port] <= 1'b1;
          park_wr_row[12*port +: 12] <= 12'(job.row);
          park_wr_macro[10*port +: 10] <= 10'(1 << (job.row % 10));
          park_wr_word[7*port +: 7] <= 7'(job.word);
          park_wr_data[60*port +: 60] <= park_pattern(job.row, job.word);
          parked_time[job.row * 128 + job.word] = cycle;
        end
      end

      // readout data, in request order
      if (park_rd_data_valid) begin
        int key;
        if (pending_checks.size() == 0) begin
          fail("readout data without a request");
        end else begin
          key = pending_checks.pop_front();
          if (cycle - pending_times[0] < shortest_latency) shortest_latency = cycle - pending_times[0];
          if (cycle - pending_times[0] > longest_latency) longest_latency = cycle - pending_times[0];
          void'(pending_times.pop_front());
          readout_checked++;
          words_read_out[key / 128]++;
          in_flight--;
          if (park_rd_data != park_pattern(key / 128, key % 128)) begin
            fail($sformatf("readout of row %0d word %0d: %h", key / 128, key % 128, park_rd_data));
          end
          if (key % 128 == words_per_row - 1) begin
            park_rd_done <= 1'b1;
            row_finished = 1'b1;
            released_by_readout[key / 128] = 1'b1;
            readouts_done++;
            readout_row++;
            readout_word = 0;
          end
        end
      end

      // Readout requests go in raster order, each word at least two cycles after its parking.
      // The next row waits a cycle after park_rd_done, since the line buffer releases the
      // requested row when both come together.
      if (!row_finished && $urandom_range(0, 3) != 0 && readout_row <= height - 7 &&
          readout_word < words_per_row && in_flight < READOUT_IN_FLIGHT &&
          parked_time.exists(readout_row * 128 + readout_word) &&
          parked_time[readout_row * 128 + readout_word] + 2 <= cycle) begin
        park_rd_valid <= 1'b1;
        park_rd_row <= 12'(readout_row);
        park_rd_macro <= 10'(1 << (readout_row % 10));
        park_rd_word <= 7'(readout_word);
        pending_checks.push_back(readout_row * 128 + readout_word);
        pending_times.push_back(cycle + 1);
        in_flight++;
        readout_word++;
      end
    end
  end

  // An input word takes the macro of row R - 10 only once that row is parked to its end and
  // the same word has been read out.
  always @(posedge clk) begin
    if (rst_n && u_line_buffer.write_valid) begin
      int row;
      int word;
      row = int'(written_rows);
      word = int'(u_line_buffer.write_word);
      if (row >= 10 && row - 10 <= height - 7 && (!fully_parked[row - 10] || words_read_out[row - 10] <= word)) begin
        fail($sformatf("input row %0d word %0d written before row %0d was parked and read out there", row, word,
                       row - 10));
      end
    end
  end

  // stripe end: every parked row read back
  always @(posedge clk) begin
    stripe_done <= 1'b0;
    if (rst_n && stripe_busy && readouts_done == 2 * passes && !stripe_done && batches_issued > 0 &&
        park_jobs[0].size() == 0 && park_jobs[1].size() == 0) begin
      stripe_done <= 1'b1;
      readouts_done = 0;
    end
  end

  // back-end stub: store
  logic store_ok_before;

  always @(posedge clk) begin
    store_ok <= store_gap == 0 ? 1'b1 : ($urandom_range(0, store_gap) == 0);
    store_ok_before <= store_ok;
  end

  // stream error counting
  int error_toggles;
  logic error_toggle_seen;

  always @(posedge clk) begin
    error_toggle_seen <= core_error_toggle;
    if (rst_n && error_toggle_seen != core_error_toggle) begin
      error_toggles++;
    end
  end

  // picture and map
  task automatic make_stripe(int stripe_width_value, int stripe_height_value);
    width = stripe_width_value;
    height = stripe_height_value;
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < width; c++) begin
        picture[r][c] = $urandom_range(0, 1023);
      end
    end
    for (int r = 0; r < height / 8; r++) begin
      for (int c = 0; c < width / 8; c++) begin
        qp_map[r][c] = $urandom_range(0, 3) == 0 ? $urandom_range(64, 255) : $urandom_range(0, 63);
        expected_map[r][c] = qp_map[r][c];
      end
    end
    for (int i = 0; i < 64; i++) begin
      table_value[i] = 16'($urandom);
    end
    batches_per_pass = (width / 2 - 3 + LANES - 1) / LANES;
    passes = (height - 8) / 2 + 1;
    words_per_row = (width + 5) / 6;
  endtask

  // Runs the stripe's pixels; its QP map must be queued already.
  task automatic run_stripe(string name, bit expect_error);
    int errors_before;
    errors_before = error_toggles;
    expected_r0 = 0;
    expected_index = 0;
    batches_issued = 0;
    cfg_width = 10'(width);
    cfg_height = 12'(height);
    cfg_enable = 1'b1;
    pix_beat = 0;
    pix_total = width * height / 8;
    @(posedge clk);
    wait (stripe_busy);
    first_beat_cycle = cycle;
    wait (!stripe_busy);
    repeat (4) @(posedge clk);
    if (batches_issued != passes * batches_per_pass) begin
      fail($sformatf("%s: %0d batches issued, expected %0d", name, batches_issued,
                     passes * batches_per_pass));
    end
    if (expect_error && error_toggles == errors_before) begin
      fail($sformatf("%s: no stream error", name));
    end
    if (!expect_error && error_toggles != errors_before) begin
      fail($sformatf("%s: unexpected stream error", name));
    end
    $display("%s: %0dx%0d, %0d batches, %0d error toggles, readout latency %0d..%0d cycles", name,
             width, height, batches_issued, error_toggles - errors_before, shortest_latency,
             longest_latency);
  endtask

  task automatic wait_qp_drained();
    while (qp_stream.size() > 0 || qp_tvalid) @(posedge clk);
    repeat (10) @(posedge clk);
  endtask

  // malformed QP maps and pixel streams
  task automatic stream_error_stripes();

    // pixel tlast flipped on a row's middle beat, and a tuser inside the stripe
    make_stripe(24, 16);
    push_map_rows(0, 1, 1);
    tlast_flip_beat = 4;
    stray_user_beat = 7;
    run_stripe("pixel tlast and tuser errors", 1);
    tlast_flip_beat = -1;
    stray_user_beat = -1;

    // a short block row reads QP 0 beyond its end
    make_stripe(48, 24);
    push_map_rows(0, 0, 1);
    for (int c = 0; c < 4; c++) begin
      push_qp(qp_map[1][c], 0, c == 3);
    end
    expected_map[1][4] = 0;
    expected_map[1][5] = 0;
    push_map_rows(2, 2, 0);
    run_stripe("short QP row", 1);

    // a row of 96 QPs without tlast ends there
    make_stripe(48, 24);
    for (int c = 0; c < 96; c++) begin
      push_qp(c < 6 ? qp_map[0][c] : 255, c == 0, 0);
    end
    push_map_rows(1, 2, 0);
    run_stripe("QP row without tlast", 1);

    // a new map in the middle of a map ends it, and its missing rows read QP 0
    make_stripe(48, 40);
    push_map_rows(0, 1, 1);
    for (int r = 2; r < 5; r++) begin
      for (int c = 0; c < 6; c++) begin
        expected_map[r][c] = 0;
      end
    end
    push_qp(9, 1, 0);
    for (int c = 1; c < 6; c++) begin
      push_qp(9, 0, c == 5);
    end
    for (int r = 1; r < 5; r++) begin
      for (int c = 0; c < 6; c++) begin
        push_qp(9, 0, c == 5);
      end
    end
    run_stripe("QP map cut short", 1);
    make_stripe(48, 40);
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 6; c++) begin
        qp_map[r][c] = 9;
        expected_map[r][c] = 9;
      end
    end
    run_stripe("map after a cut map", 0);

    // rows beyond the stripe's height, received before it starts, are discarded
    make_stripe(48, 8);
    push_map_rows(0, 0, 1);
    for (int r = 1; r < 3; r++) begin
      for (int c = 0; c < 6; c++) begin
        push_qp(40, 0, c == 5);
      end
    end
    wait_qp_drained();
    run_stripe("QP rows beyond the stripe", 1);
    make_stripe(48, 16);
    push_map_rows(0, 1, 1);
    run_stripe("map after discarded rows", 0);
  endtask

  // stream error checks while idle
  task automatic idle_error_checks();
    int errors_before;

    // a beat without tuser while idle is dropped
    cfg_enable = 1'b1;
    errors_before = error_toggles;
    pix_total = 0;
    force pix_tvalid = 1'b1;
    force pix_tuser = 1'b0;
    @(posedge clk);
    while (!pix_tready) @(posedge clk);
    @(posedge clk);
    release pix_tvalid;
    release pix_tuser;
    repeat (6) @(posedge clk);
    if (error_toggles == errors_before) begin
      fail("beat without tuser while idle set no error");
    end
    if (stripe_busy) begin
      fail("beat without tuser started a stripe");
    end

    // ENABLE = 0 holds a first beat off
    cfg_enable = 1'b0;
    repeat (3) @(posedge clk);
    force pix_tvalid = 1'b1;
    force pix_tuser = 1'b1;
    repeat (10) begin
      @(posedge clk);
      if (pix_tready) begin
        fail("tready high while ENABLE is 0");
      end
    end
    release pix_tvalid;
    release pix_tuser;

    // with ENABLE = 0 a beat without tuser is still dropped
    errors_before = error_toggles;
    force pix_tvalid = 1'b1;
    force pix_tuser = 1'b0;
    @(posedge clk);
    while (!pix_tready) @(posedge clk);
    @(posedge clk);
    release pix_tvalid;
    release pix_tuser;
    repeat (6) @(posedge clk);
    if (error_toggles == errors_before) begin
      fail("beat without tuser while idle with ENABLE = 0 set no error");
    end

    // a QP without tuser while no map is open is dropped
    errors_before = error_toggles;
    push_qp(5, 0, 1);
    wait_qp_drained();
    if (error_toggles == errors_before) begin
      fail("QP without tuser while no map is open set no error");
    end
  endtask

  // Only a pass of 96 samples or more lasts long enough for the readout to meet the fetch in
  // the same macro.
  initial begin
    int stripe_widths [5] = '{16, 24, 48, 8, 96};
    int stripe_heights [5] = '{16, 8, 24, 16, 24};
    real rate;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("width=%d", width)) width = 0;
    if (!$value$plusargs("height=%d", height)) height = 0;
    if (!$value$plusargs("store_gap=%d", store_gap)) store_gap = 0;
    if (!$value$plusargs("errors=%d", test_errors)) test_errors = 1;
    void'($urandom(seed));

    pix_total = 0;
    pix_beat = 0;
    cfg_enable = 1'b0;
    cfg_width = 10'd768;
    cfg_height = 12'd1080;
    for (int i = 0; i < 64; i++) begin
      table_value[i] = '0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    if (width != 0) begin
      make_stripe(width, height);
      push_map_rows(0, height / 8 - 1, 1);
      run_stripe("requested stripe", 0);
      rate = real'(batches_issued * 8) / real'(last_issue_cycle - first_issue_cycle + 8);
      $display("FIGURE batch_rate_pct %0.2f (first issue %0d cycles after the first beat)",
               100.0 * rate, first_issue_cycle - first_beat_cycle);
      $display("FIGURE stall_cycles %0d", core_stall_cycles);
    end else begin
      for (int s = 0; s < 5; s++) begin
        make_stripe(stripe_widths[s], stripe_heights[s]);
        push_map_rows(0, height / 8 - 1, 1);
        run_stripe("plain stripe", 0);
      end
    end

    if (test_errors != 0) begin
      idle_error_checks();
      stream_error_stripes();
    end

    $display("%0d lane rows checked, %0d readout words checked, %0d error toggles",
             rows_checked, readout_checked, error_toggles);
    if (errors == 0 && rows_checked > 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "front end test failed");
    end
  end

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("limit=%d", limit)) limit = 2000000;
    repeat (limit) @(posedge clk);
    $display("FAIL: watchdog, %0d batches issued, pixel beat %0d, QP queue %0d", batches_issued,
             pix_beat, qp_stream.size());
    $fatal(1, "front end test hung");
  end

endmodule
