// Stripe control and batch sequencer. A generator walks the batches of every pass in order,
// fetches each batch's window QPs from the QP buffer, looks up the lanes' thresholds in the
// active table and queues the batch. The head of the queue issues when its line-buffer words and
// the store are both there, at most every 8 cycles. An issued batch reads its
// 8 rows staggered, one row a cycle per word, and the rows are aligned into the lanes.
module dnr_window_fetch #(
  parameter int LANES = dnr_pkg::LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_enable,
  input  logic                        reset_pin_sampled,
  input  logic                        cfg_rst_n,
  input  logic                        event_rst_n,
  input  logic                        cfg_cycle_start,

  // configuration
  input  logic                        cfg_enable,
  input  logic [9:0]                  cfg_width,
  input  logic [11:0]                 cfg_height,
  input  logic [64*16-1:0]            cfg_threshold,

  // stripe control
  input  logic                        first_beat,
  input  logic                        pix_error,
  input  logic                        qp_error,
  input  logic                        stripe_done,
  output logic                        start_enable,
  output logic                        stripe_busy,
  output logic                        stripe_start,
  output logic [9:0]                  stripe_width,
  output logic [11:0]                 stripe_height,
  output logic [9:0]                  pending_width,
  output logic [11:0]                 pending_height,

  // line buffer
  output logic [9:0]                  fetch_read_enable,
  output logic [10*7-1:0]             fetch_read_word,
  input  logic [10*60-1:0]            fetch_read_data,
  output logic [11:0]                 fetch_released_rows,
  input  logic [11:0]                 written_rows,
  input  logic [6:0]                  written_words,

  // QP buffer
  output logic                        qp_request_valid,
  input  logic                        qp_request_ready,
  output logic [11:0]                 qp_request_r0,
  output logic [9:0]                  qp_request_column,
  output logic                        qp_request_pass_end,
  output logic                        qp_request_stripe_end,
  input  logic                        qp_response_valid,
  input  logic [6*LANES-1:0]          qp_response_qp,

  // lanes
  output logic [LANES-1:0]            lane_in_valid,
  output logic [LANES-1:0]            lane_in_first,
  output logic [LANES*80-1:0]         lane_in_row,
  output logic [LANES*16-1:0]         lane_in_threshold,
  output logic [LANES-1:0]            lane_clock_enable,

  // back end
  output logic                        batch_issue,
  output logic [11:0]                 batch_r0,
  output logic [6:0]                  batch_index,
  output logic                        batch_last,
  output logic [2:0]                  batch_windows,
  input  logic                        store_ok,

  // register block
  output logic                        core_stripe_toggle,
  output logic                        core_done_toggle,
  output logic                        core_error_toggle,
  output logic [31:0]                 core_stall_cycles
);

  import dnr_pkg::LANE_LATENCY;

  localparam int MACROS = 10;
  localparam int SPAN = 2 * LANES;
  localparam int WORDS = LANES == 3 ? 2 : 3;
  localparam bit ALIGNED = SPAN % 6 == 0;
  localparam int GATE_CYCLES = WORDS + LANE_LATENCY + 12;

  typedef struct packed {
    logic [11:0] r0;
    logic [3:0]  macro;
    logic [6:0]  index;
    logic [9:0]  column;
    logic [6:0]  first_word;
    logic [2:0]  offset;
    logic [7:0]  last_word;
    logic        last_batch;
    logic        last_pass;
    logic [2:0]  windows;
  } batch_t;

  // stripe control
  logic [9:0]  clamped_width;
  logic [11:0] clamped_height;
  logic [15:0] active_table [64];

  always_comb begin
    clamped_width = {cfg_width[9:3], 3'b000};
    if (clamped_width == 10'd0) begin
      clamped_width = 10'd8;
    end else if (clamped_width > 10'd768) begin
      clamped_width = 10'd768;
    end
    clamped_height = {cfg_height[11:3], 3'b000};
    if (clamped_height == 12'd0) begin
      clamped_height = 12'd8;
    end
  end

  assign pending_width = clamped_width;
  assign pending_height = clamped_height;

  // The input may take a first beat only at the end of a core cycle that ends on a cfg_clk
  // edge. Its registered ready is then set from ENABLE in the cycle before, which holds the same
  // value, so a stripe starts only with ENABLE set in its accepting cycle. A cfg reset stops new
  // stripes a few cycles before the registers return to their reset values.
  assign start_enable = cfg_enable && cfg_rst_n && cfg_cycle_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_busy <= 1'b0;
      stripe_start <= 1'b0;
    end else begin
      stripe_start <= first_beat;
      if (first_beat) begin
        stripe_busy <= 1'b1;
      end else if (stripe_done && port_enable) begin
        stripe_busy <= 1'b0;
      end
    end
  end

  // Event toggles to the register block clear with the cfg reset, while the register block
  // ignores them, and keep their value through a core reset, which would otherwise look like
  // an event. A handshake on the edge that first samples the core reset belongs to the
  // abandoned stripe, so it raises no event. The last output handshake comes from the output
  // pins on the far side of the die, so it is registered before it toggles the done event, one
  // cycle after the busy flag drops, and the reset pin and the first beat of that edge are taken
  // from their own registers then. The stream's valid is already low on any edge after the first
  // that samples the reset, so the pin as sampled stands for port_enable there.
  logic done_event;

  always_ff @(posedge clk) begin
    if (!event_rst_n) begin
      core_stripe_toggle <= 1'b0;
      core_done_toggle <= 1'b0;
      done_event <= 1'b0;
    end else begin
      done_event <= stripe_done;
      if (port_enable && first_beat) begin
        core_stripe_toggle <= !core_stripe_toggle;
      end
      if (done_event && reset_pin_sampled && !stripe_start) begin
        core_done_toggle <= !core_done_toggle;
      end
    end
  end

  // Geometry and table follow the registers while no stripe runs, so they hold the values of
  // the cycle that accepts the first beat without any input pin reaching their enables.
  always_ff @(posedge clk) begin
    if (!stripe_busy) begin
      stripe_width <= clamped_width;
      stripe_height <= clamped_height;
      for (int i = 0; i < 64; i++) begin
        active_table[i] <= cfg_threshold[16*i +: 16];
      end
    end
  end

  // stream errors, toggled at most every other cycle so the register clock sees each one
  logic error_pending;
  logic error_cooldown;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
      error_cooldown <= 1'b0;
    end else begin
      error_cooldown <= 1'b0;
      if ((error_pending || pix_error || qp_error) && !error_cooldown) begin
        error_pending <= 1'b0;
        error_cooldown <= 1'b1;
      end else if (pix_error || qp_error) begin
        error_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!event_rst_n) begin
      core_error_toggle <= 1'b0;
    end else if (rst_n && (error_pending || pix_error || qp_error) && !error_cooldown) begin
      core_error_toggle <= !core_error_toggle;
    end
  end

  // batch generator
  logic        generate_active;
  batch_t      generate_batch;
  logic [9:0]  generate_reach;
  logic [3:0]  offset_sum;
  logic [2:0]  offset_step;
  logic [1:0]  word_step;

  assign generate_reach = generate_batch.column + 10'(SPAN + 8);

  always_comb begin
    offset_sum = {1'b0, generate_batch.offset} + 4'(SPAN);
    if (offset_sum >= 4'd12) begin
      offset_step = 3'(offset_sum - 4'd12);
      word_step = 2'd2;
    end else if (offset_sum >= 4'd6) begin
      offset_step = 3'(offset_sum - 4'd6);
      word_step = 2'd1;
    end else begin
      offset_step = 3'(offset_sum);
      word_step = 2'd0;
    end
  end

  batch_t next_batch;

  always_comb begin
    logic [3:0] span_end;

    next_batch = generate_batch;
    next_batch.last_batch = generate_reach > stripe_width;
    next_batch.last_pass = generate_batch.r0 == stripe_height - 12'd8;
    next_batch.windows = next_batch.last_batch
                       ? 3'((stripe_width - 10'd8 - generate_batch.column) >> 1) + 3'd1
                       : 3'(LANES);
    span_end = {1'b0, generate_batch.offset} + 4'(SPAN + 5);
    next_batch.last_word = {1'b0, generate_batch.first_word}
                         + (span_end >= 4'd12 ? 8'd2 : (span_end >= 4'd6 ? 8'd1 : 8'd0));
  end

  // QP stage
  logic                 qp_stage_valid;
  logic                 qp_stage_answered;
  batch_t               qp_stage_batch;
  logic [6*LANES-1:0]   qp_stage_qp;
  logic                 lookup_free;

  assign qp_request_valid = generate_active && !qp_stage_valid;
  assign qp_request_r0 = generate_batch.r0;
  assign qp_request_column = generate_batch.column;
  assign qp_request_pass_end = next_batch.last_batch;
  assign qp_request_stripe_end = next_batch.last_batch && next_batch.last_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generate_active <= 1'b0;
      generate_batch <= '0;
    end else if (stripe_start) begin
      generate_active <= 1'b1;
      generate_batch <= '0;
    end else if (qp_request_valid && qp_request_ready) begin
      if (!next_batch.last_batch) begin
        generate_batch.index <= generate_batch.index + 7'd1;
        generate_batch.column <= generate_batch.column + 10'(SPAN);
        generate_batch.offset <= ALIGNED ? 3'd0 : offset_step;
        generate_batch.first_word <= generate_batch.first_word + 7'(word_step);
      end else if (next_batch.last_pass) begin
        generate_active <= 1'b0;
      end else begin
        generate_batch <= '0;
        generate_batch.r0 <= generate_batch.r0 + 12'd2;
        generate_batch.macro <= generate_batch.macro >= 4'd8 ? generate_batch.macro - 4'd8
                                                             : generate_batch.macro + 4'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      qp_stage_valid <= 1'b0;
      qp_stage_answered <= 1'b0;
    end else if (qp_request_valid && qp_request_ready) begin
      qp_stage_valid <= 1'b1;
      qp_stage_answered <= 1'b0;
    end else if (qp_response_valid) begin
      qp_stage_answered <= 1'b1;
    end else if (qp_stage_answered && lookup_free) begin
      qp_stage_valid <= 1'b0;
      qp_stage_answered <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (qp_request_valid && qp_request_ready) begin
      qp_stage_batch <= next_batch;
    end
    if (qp_response_valid) begin
      qp_stage_qp <= qp_response_qp;
    end
  end

  // Threshold lookup, one lane a cycle through a registered 64-entry select. The entry is
  // selected by one-hot flops, because the table's 1,024 flops spread too far for a decode and
  // the select in one cycle.
  logic                      lookup_valid;
  logic [2:0]                lookup_step;
  batch_t                    lookup_batch;
  logic [6*LANES-1:0]        lookup_qp;
  logic [63:0]               lookup_select;
  logic [15:0]               lookup_entry;
  logic [16*LANES-1:0]       lookup_threshold;
  logic                      lookup_done;
  logic                      queue_room;

  assign lookup_done = lookup_valid && lookup_step == 3'(LANES + 1);
  assign lookup_free = !lookup_valid || (lookup_done && queue_room);

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      lookup_valid <= 1'b0;
      lookup_step <= '0;
    end else if (qp_stage_answered && lookup_free) begin
      lookup_valid <= 1'b1;
      lookup_step <= '0;
    end else if (lookup_done && queue_room) begin
      lookup_valid <= 1'b0;
    end else if (lookup_valid && !lookup_done) begin
      lookup_step <= lookup_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (qp_stage_answered && lookup_free) begin
      lookup_batch <= qp_stage_batch;
      lookup_qp <= qp_stage_qp;
    end
    for (int l = 0; l < LANES; l++) begin
      if (lookup_valid && lookup_step == 3'(l)) begin
        for (int k = 0; k < 64; k++) begin
          lookup_select[k] <= lookup_qp[6*l +: 6] == 6'(k);
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (lookup_valid && lookup_step == 3'(l + 1)) begin
        lookup_threshold[16*l +: 16] <= lookup_entry;
      end
    end
  end

  always_comb begin
    lookup_entry = '0;
    for (int k = 0; k < 64; k++) begin
      lookup_entry = lookup_entry | (active_table[k] & {16{lookup_select[k]}});
    end
  end

  // ready queue
  batch_t               queue_batch [2];
  logic [16*LANES-1:0]  queue_threshold [2];
  logic [1:0]           queue_count;
  logic                 queue_read_index;
  logic                 queue_write_index;
  logic                 queue_push;
  logic                 queue_pop;
  batch_t               head;
  logic [16*LANES-1:0]  head_threshold;

  assign queue_room = queue_count != 2'd2;
  assign queue_push = lookup_done && queue_room;
  assign head = queue_batch[queue_read_index];
  assign head_threshold = queue_threshold[queue_read_index];

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      queue_count <= '0;
      queue_read_index <= 1'b0;
      queue_write_index <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_push) begin
        queue_write_index <= !queue_write_index;
      end
      if (queue_pop) begin
        queue_read_index <= !queue_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_batch[queue_write_index] <= lookup_batch;
      queue_threshold[queue_write_index] <= lookup_threshold;
    end
  end

  // issue rule
  logic [2:0]  issue_gap;
  logic        words_present;
  logic        batch_ready;
  logic        issue;
  logic [11:0] bottom_row;

  assign bottom_row = head.r0 + 12'd7;
  assign words_present = written_rows > bottom_row ||
                         (written_rows == bottom_row && {1'b0, written_words} > head.last_word);
  assign batch_ready = queue_count != 2'd0 && issue_gap == 3'd0 && words_present;
  assign issue = batch_ready && store_ok;
  assign queue_pop = issue;

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      issue_gap <= '0;
      core_stall_cycles <= '0;
    end else begin
      if (issue) begin
        issue_gap <= 3'd7;
      end else if (issue_gap != 3'd0) begin
        issue_gap <= issue_gap - 3'd1;
      end
      if (batch_ready && !store_ok && core_stall_cycles != 32'hFFFF_FFFF) begin
        core_stall_cycles <= core_stall_cycles + 32'd1;
      end
    end
  end

  // descriptor
  logic [2:0]           issued_offset;
  logic [16*LANES-1:0]  issued_threshold;
  logic [LANES-1:0]     issued_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_issue <= 1'b0;
    end else begin
      batch_issue <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      batch_r0 <= head.r0;
      batch_index <= head.index;
      batch_last <= head.last_batch;
      batch_windows <= head.windows;
      issued_offset <= head.offset;
      issued_threshold <= head_threshold;
      for (int l = 0; l < LANES; l++) begin
        issued_lanes[l] <= 3'(l) < head.windows;
      end
    end
  end

  // Rows r0 and r0 + 1 are read for the last time in the first cycles of a pass's last batch,
  // so the input may reuse their macros a few cycles after it issues.
  logic [2:0]  release_countdown;
  logic [11:0] release_row;

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      release_countdown <= '0;
      fetch_released_rows <= '0;
    end else begin
      if (issue && head.last_batch && !head.last_pass) begin
        release_countdown <= 3'(WORDS + 2);
        release_row <= head.r0 + 12'd2;
      end else if (release_countdown != 3'd0) begin
        release_countdown <= release_countdown - 3'd1;
        if (release_countdown == 3'd1) begin
          fetch_released_rows <= release_row;
        end
      end
    end
  end

  // read generators, one per word, each a cycle behind the one before
  logic             reader_active [WORDS];
  logic [2:0]       reader_row [WORDS];
  logic [MACROS-1:0] reader_macro [WORDS];
  logic [6:0]       reader_word [WORDS];

  for (genvar i = 0; i < WORDS; i++) begin : g_reader
    logic             start;
    logic [MACROS-1:0] start_macro;
    logic [6:0]       start_word;

    if (i == 0) begin : g_first
      assign start = issue;
      assign start_word = head.first_word;
      for (genvar m = 0; m < MACROS; m++) begin : g_decode
        assign start_macro[m] = head.macro == 4'(m);
      end
    end else begin : g_next
      assign start = reader_active[i-1] && reader_row[i-1] == 3'd0;
      assign start_word = reader_word[i-1] + 7'd1;
      assign start_macro = reader_macro[i-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reader_active[i] <= 1'b0;
      end else if (start) begin
        reader_active[i] <= 1'b1;
      end else if (reader_row[i] == 3'd7) begin
        reader_active[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        reader_row[i] <= '0;
        reader_macro[i] <= start_macro;
        reader_word[i] <= start_word;
      end else begin
        reader_row[i] <= reader_row[i] + 3'd1;
        reader_macro[i] <= {reader_macro[i][MACROS-2:0], reader_macro[i][MACROS-1]};
      end
    end
  end

  always_comb begin
    fetch_read_enable = '0;
    fetch_read_word = '0;
    for (int i = 0; i < WORDS; i++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (reader_active[i] && reader_macro[i][m]) begin
          fetch_read_enable[m] = 1'b1;
          fetch_read_word[7*m +: 7] = fetch_read_word[7*m +: 7] | reader_word[i];
        end
      end
    end
  end

  // read data, selected two cycles after each read and held until the row's last word arrives
  logic [MACROS-1:0] data_select [WORDS][2];
  logic [59:0]       word_data [WORDS];
  logic [60*WORDS-1:0] strip;

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic [59:0] selected;

    always_ff @(posedge clk) begin
      data_select[i][0] <= reader_active[i] ? reader_macro[i] : '0;
      data_select[i][1] <= data_select[i][0];
    end

    always_comb begin
      selected = '0;
      for (int m = 0; m < MACROS; m++) begin
        selected = selected | (fetch_read_data[60*m +: 60] & {60{data_select[i][1][m]}});
      end
    end

    if (i == WORDS - 1) begin : g_direct
      assign word_data[i] = selected;
    end else begin : g_held
      logic [59:0] held [WORDS-1-i];

      always_ff @(posedge clk) begin
        held[0] <= selected;
        for (int j = 1; j < WORDS - 1 - i; j++) begin
          held[j] <= held[j-1];
        end
      end

      assign word_data[i] = held[WORDS-2-i];
    end

    assign strip[60*i +: 60] = word_data[i];
  end

  // alignment into the lanes
  logic [WORDS:0]       issue_delay;
  logic [3:0]           align_count;
  logic [2:0]           align_offset;
  logic [16*LANES-1:0]  align_threshold;
  logic [LANES-1:0]     align_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_delay <= '0;
      align_count <= '0;
    end else begin
      issue_delay <= {issue_delay[WORDS-1:0], batch_issue};
      if (issue_delay[WORDS-1]) begin
        align_count <= 4'd8;
      end else if (align_count != 4'd0) begin
        align_count <= align_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_delay[WORDS-1]) begin
      align_offset <= ALIGNED ? 3'd0 : issued_offset;
      align_threshold <= issued_threshold;
      align_lanes <= issued_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_in_valid <= '0;
      lane_in_first <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_in_valid[l] <= align_count != 4'd0 && align_lanes[l];
        lane_in_first[l] <= align_count == 4'd8 && align_lanes[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (align_count != 4'd0 && align_lanes[l]) begin
        lane_in_row[80*l +: 80] <= strip[10*(32'(align_offset) + 2*l) +: 80];
      end else begin
        lane_in_row[80*l +: 80] <= '0;
      end
      lane_in_threshold[16*l +: 16] <= align_threshold[16*l +: 16];
    end
  end

  // lane clock enables, open from issue until the window's last row has left the lane
  // The gate passes the edges that end cycles 1 to GATE_CYCLES after the issue cycle. Row 0 meets
  // the lane's input register in cycle WORDS + 3 and row 7 leaves the lane in cycle
  // WORDS + LANE_LATENCY + 10, whose closing edge must pass too so that out_valid falls. That
  // leaves two spare edges.
  logic [5:0] gate_count [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_gate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gate_count[l] <= '0;
        lane_clock_enable[l] <= 1'b1;
      end else begin
        if (issue && 3'(l) < head.windows) begin
          gate_count[l] <= 6'(GATE_CYCLES);
        end else if (gate_count[l] != 6'd0) begin
          gate_count[l] <= gate_count[l] - 6'd1;
        end
        lane_clock_enable[l] <= (issue && 3'(l) < head.windows) || gate_count[l] > 6'd1;
      end
    end
  end

endmodule
