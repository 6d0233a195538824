// Carried-row store: eight single-port macros, stripe row R in macro R mod 8, three sums a word.
// A drained tile row is written on the following cycles, word w after w cycles, so writes always go
// first and need only a short pipeline shared by all macros. At two lanes a batch drains four columns,
// so the one or two sums past the last whole word wait in a small buffer for the next batch of that
// row. Reads for the fills start at a batch's issue and collect in a four-word read-ahead buffer per
// macro, kept as even and odd queues with the oldest word always in entry 0. A fill is asked for
// two cycles before its row reaches the tile, decoded into a registered macro select and taken in
// the next cycle into a register that the tile's fill reads. After the last pass the six rows
// still held are flushed through an output register.
module dnr_carry_store #(
  parameter int LANES = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // stripe control
  input  logic                              stripe_start,
  input  logic [9:0]                        stripe_width,
  input  logic [11:0]                       stripe_height,

  // issued batches
  input  logic                              batch_issue,
  input  logic [11:0]                       batch_r0,
  input  logic [6:0]                        batch_index,
  input  logic                              batch_last,
  output logic                              store_ok,

  // fills for the lane combine, asked two cycles before the row and returned in the cycle before it
  input  logic                              fill_take,
  input  logic [2:0]                        fill_row,
  input  logic [11:0]                       fill_r0,
  input  logic [6:0]                        fill_index,
  output logic [(2*LANES+6)*34-1:0]         fill_sums,

  // drains of tile rows 2 to 7
  input  logic                              carry_drain_valid,
  input  logic [2:0]                        carry_drain_row,
  input  logic [11:0]                       carry_drain_r0,
  input  logic [6:0]                        carry_drain_index,
  input  logic [3:0]                        carry_drain_count,
  input  logic [(2*LANES+6)*34-1:0]         carry_drain_sums,

  // flush to the normalizer
  output logic                              flush_valid,
  input  logic                              flush_ready,
  output logic [11:0]                       flush_row,
  output logic [7:0]                        flush_word,
  output logic [1:0]                        flush_count,
  output logic [101:0]                      flush_sums
);

  localparam int SPAN = 2 * LANES + 6;
  localparam int STEP = 2 * LANES;
  localparam bit PHASED = STEP % 3 != 0;
  localparam int WORDS = (SPAN + (PHASED ? 2 : 0) + 2) / 3;
  localparam int AHEAD = LANES == 2 ? 2 : 1;
  localparam int MACROS = 8;
  localparam int BACKLOG = 12;

  if (LANES != 2 && LANES != 3) begin : g_lanes
    $error("dnr_carry_store supports LANES = 2 and 3 only");
  end

  // Position of a batch in its pass: its number, the word of its first drained column and that
  // column's place in the word. The first new column is two words further on, except in batch 0.
  // We count batches here because the 7-bit batch index wraps at two lanes (191 batches a pass).
  typedef struct packed {
    logic       start;
    logic [7:0] index;
    logic [7:0] base;
    logic [1:0] phase;
  } cursor_t;

  localparam cursor_t CURSOR_START = '{start: 1'b1, index: 8'd0, base: 8'd0, phase: 2'd0};

  function automatic cursor_t advance(input cursor_t cursor);
    logic [3:0] total;

    total = 4'(cursor.phase) + 4'(STEP);
    advance.start = 1'b0;
    advance.index = cursor.index + 8'd1;
    advance.base = cursor.base + 8'(total / 4'd3);
    advance.phase = PHASED ? 2'(total % 4'd3) : 2'd0;
  endfunction

  function automatic logic [7:0] first_word(input cursor_t cursor);
    first_word = cursor.start ? 8'd0 : cursor.base + 8'd2;
  endfunction

  // stripe geometry
  logic [9:0]  width;
  logic [11:0] height;
  logic [7:0]  last_index;
  logic [8:0]  row_words;
  logic [1:0]  tail_count;
  logic [11:0] last_r0;

  always_ff @(posedge clk) begin
    if (stripe_start) begin
      width <= stripe_width;
      height <= stripe_height;
    end
  end

  // Division by 3 as a multiply by 683 / 2048, exact for dividends below 2048.
  logic [7:0] batches_quotient;
  logic [8:0] words_quotient;

  if (LANES == 2) begin : g_batches_two
    assign batches_quotient = 8'(({1'b0, width[9:1]} - 10'd4) >> 1);
  end else begin : g_batches_three
    assign batches_quotient = 8'((20'({1'b0, width[9:1]} - 10'd4) * 20'd683) >> 11);
  end
  assign words_quotient = 9'((20'(width + 10'd2) * 20'd683) >> 11);

  always_ff @(posedge clk) begin
    last_index <= batches_quotient;
    row_words <= words_quotient;
    tail_count <= 2'(width - 10'(words_quotient) * 10'd3 + 10'd3);
    last_r0 <= height - 12'd8;
  end

  // Words a batch row needs end four words past its base, or at the row's end.
  function automatic logic [8:0] end_word(input cursor_t cursor, input logic [8:0] words);
    end_word = (9'(cursor.base) + 9'd4 > words) ? words : 9'(cursor.base) + 9'd4;
  endfunction

  // issue, one cycle late
  logic        issue_valid;
  logic [11:0] issue_r0;
  logic        issue_last;
  logic [2:0]  issue_words;
  cursor_t     issue_cursor;
  logic [8:0]  issue_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= batch_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_issue) begin
      issue_r0 <= batch_r0;
      issue_last <= batch_last;
    end
  end

  // read words of the issued batch, a further cycle late
  logic       count_valid;
  logic [2:0] count_r0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= issue_valid && issue_r0 != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      issue_cursor <= CURSOR_START;
      issue_end <= '0;
    end else if (issue_valid) begin
      issue_cursor <= issue_last ? CURSOR_START : advance(issue_cursor);
      issue_end <= end_word(issue_cursor, row_words);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      issue_words <= 3'(end_word(issue_cursor, row_words) - (issue_cursor.start ? 9'd0 : issue_end));
    end
    count_r0 <= issue_r0[2:0];
  end

  // next batch in order
  logic [11:0] next_r0;
  logic [7:0]  next_index;
  logic [10:0] next_seq;

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      next_r0 <= '0;
      next_index <= '0;
      next_seq <= '0;
    end else if (issue_valid) begin
      next_seq <= next_seq + 11'd1;
      if (next_index == last_index) begin
        next_index <= '0;
        next_r0 <= next_r0 + 12'd2;
      end else begin
        next_index <= next_index + 8'd1;
      end
    end
  end

  // drained batches
  logic [10:0]   drain_seq;
  logic [2:0]    drain_macro;
  logic          drain_last;
  logic          drain_final;
  cursor_t       drain_cursor;
  logic [3:0]    drain_total;
  logic [2:0]    drain_words;

  assign drain_macro = carry_drain_r0[2:0] + carry_drain_row;
  assign drain_last = drain_cursor.index == last_index;
  assign drain_total = 4'(drain_cursor.phase) + carry_drain_count;
  assign drain_words = drain_last ? 3'((drain_total + 4'd2) / 4'd3) : 3'(drain_total / 4'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      drain_seq <= '0;
      drain_cursor <= CURSOR_START;
    end else if (carry_drain_valid && carry_drain_row == 3'd7) begin
      drain_seq <= drain_seq + 11'd1;
      drain_cursor <= drain_last ? CURSOR_START : advance(drain_cursor);
    end
  end

  assign drain_final = carry_drain_valid && carry_drain_row == 3'd7 && carry_drain_r0 == last_r0 && drain_last;

  // The sums past a drain's last whole word wait for the same row of the next batch. Every batch
  // drains rows 2 to 7 in order, so a six-deep shift register gives each row its own sums back.
  logic [SPAN+1:0][33:0] drain_stream;

  if (PHASED) begin : g_partial
    logic [1:0][33:0] partial [6];
    logic [1:0][33:0] partial_next;
    logic [1:0]       next_phase;

    assign next_phase = 2'((4'(drain_cursor.phase) + 4'(STEP)) % 4'd3);

    always_comb begin
      partial_next = '0;
      for (int p = 1; p < 3; p++) begin
        if (next_phase == 2'(p)) begin
          for (int i = 0; i < p; i++) begin
            partial_next[i] = carry_drain_sums[(STEP - p + i) * 34 +: 34];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (carry_drain_valid) begin
        partial[5] <= partial_next;
        for (int r = 0; r < 5; r++) begin
          partial[r] <= partial[r + 1];
        end
      end
    end

    always_comb begin
      drain_stream = '0;
      for (int p = 0; p < 3; p++) begin
        if (drain_cursor.phase == 2'(p)) begin
          for (int i = 0; i < p; i++) begin
            drain_stream[i] = partial[0][i];
          end
          for (int i = 0; i < SPAN; i++) begin
            drain_stream[i + p] = (4'(i) < carry_drain_count) ? carry_drain_sums[i * 34 +: 34] : 34'd0;
          end
        end
      end
    end
  end else begin : g_whole
    always_comb begin
      drain_stream = '0;
      for (int i = 0; i < SPAN; i++) begin
        drain_stream[i] = (4'(i) < carry_drain_count) ? carry_drain_sums[i * 34 +: 34] : 34'd0;
      end
    end
  end

  // fill take, a cycle after the request
  logic       take_valid;
  logic [2:0] take_row;
  logic [6:0] take_index;
  logic [2:0] take_macro;
  logic [7:0] take_select;
  logic       take_zero;
  logic       take_last;
  cursor_t    take_cursor;
  logic [7:0] take_first;
  logic [8:0] take_through;
  logic [2:0] take_words;
  logic [2:0] take_needed;
  cursor_t    take_cursor_next;
  logic [1:0][1:0] take_pops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= fill_take;
    end
  end

  always_ff @(posedge clk) begin
    take_row <= fill_row;
    take_index <= fill_index;
    take_macro <= fill_r0[2:0] + fill_row;
    take_zero <= fill_r0 == '0 || fill_row >= 3'd6;
    for (int m = 0; m < MACROS; m++) begin
      take_select[m] <= fill_r0[2:0] + fill_row == 3'(m);
    end
  end
  assign take_last = take_cursor.index == last_index;
  assign take_first = first_word(take_cursor);

  // A fill frees the words that the next batch does not share, and the last batch frees the rest.
  assign take_through = take_last ? row_words : 9'(first_word(advance(take_cursor)));
  assign take_words = 3'(take_through - 9'(take_first));
  assign take_needed = 3'(end_word(take_cursor, row_words) - 9'(take_first));

  always_comb begin
    if (!rst_n || stripe_start) begin
      take_cursor_next = CURSOR_START;
    end else if (take_valid && take_row == 3'd7) begin
      take_cursor_next = take_last ? CURSOR_START : advance(take_cursor);
    end else begin
      take_cursor_next = take_cursor;
    end
  end

  always_ff @(posedge clk) begin
    take_cursor <= take_cursor_next;
  end

  // Words a fill row pops from the even and the odd queue. They depend only on the cursor and the
  // stripe's geometry, so they are registered from the cursor's next value and the queues' clock
  // gates start from flops. The geometry settles two cycles after stripe_start, long before the
  // stripe's first fill, and take_pops follows it in every cycle.
  function automatic logic [1:0][1:0] fill_pops(input cursor_t cursor, input logic [7:0] last,
                                                input logic [8:0] words);
    logic [7:0] first;
    logic [8:0] through;
    logic [2:0] count;

    first = first_word(cursor);
    through = (cursor.index == last) ? words : 9'(first_word(advance(cursor)));
    count = 3'(through - 9'(first));
    fill_pops[0] = 2'((count + 3'(!first[0])) >> 1);
    fill_pops[1] = 2'((count + 3'(first[0])) >> 1);
  endfunction

  always_ff @(posedge clk) begin
    take_pops <= fill_pops(take_cursor_next, last_index, row_words);
  end

  // flush control
  logic              flush_pending;
  logic              flush_active;
  logic              flush_start;
  logic [2:0]        flush_line;
  logic [7:0]        flush_word_count;
  logic              flush_at_end;
  logic [MACROS-1:0][1:0] flush_select;
  logic [MACROS-1:0] flush_ready_word;
  logic [MACROS-1:0] flush_popped;
  logic              flush_source;
  logic              flush_load;
  logic              flush_pop;
  logic              writes_idle;

  assign flush_start = flush_pending & writes_idle & ~flush_active;

  // write pipeline: stage s holds words s and up of the row drained s cycles ago, stage 0 is the drain
  logic [101:0] drain_word [WORDS];
  logic [2:0]   held_count [1:WORDS-1];
  logic [2:0]   held_macro [1:WORDS-1];
  logic [7:0]   held_base  [1:WORDS-1];
  logic [10:0]  held_seq   [1:WORDS-1];
  logic [101:0] held_word  [1:WORDS-1][WORDS];
  logic [2:0]   stage_count [WORDS];
  logic [2:0]   stage_macro [WORDS];
  logic [7:0]   stage_base  [WORDS];
  logic [10:0]  stage_seq   [WORDS];

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      drain_word[w] = {drain_stream[3 * w + 2], drain_stream[3 * w + 1], drain_stream[3 * w]};
    end
    stage_count[0] = carry_drain_valid ? drain_words : 3'd0;
    stage_macro[0] = drain_macro;
    stage_base[0] = drain_cursor.base;
    stage_seq[0] = drain_seq;
    for (int s = 1; s < WORDS; s++) begin
      stage_count[s] = held_count[s];
      stage_macro[s] = held_macro[s];
      stage_base[s] = held_base[s];
      stage_seq[s] = held_seq[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < WORDS; s++) begin
      if (!rst_n) begin
        held_count[s] <= '0;
      end else begin
        held_count[s] <= stage_count[s - 1];
      end
      held_macro[s] <= stage_macro[s - 1];
      held_base[s] <= stage_base[s - 1];
      held_seq[s] <= stage_seq[s - 1];
    end
    for (int w = 1; w < WORDS; w++) begin
      held_word[1][w] <= drain_word[w];
    end
    for (int s = 2; s < WORDS; s++) begin
      for (int w = s; w < WORDS; w++) begin
        held_word[s][w] <= held_word[s - 1][w];
      end
    end
  end

  // per-macro state
  logic [8:0]   read_pending [MACROS];
  logic [7:0]   read_address [MACROS];
  logic         read_flight  [MACROS];
  logic         read_flight_odd [MACROS];
  logic [1:0]   queue_count  [MACROS][2];
  // Queue entries are packed. Yosys reads an unpacked array as a memory and names its flops by
  // memory word, which here did not follow the macro index, so the sign-off check against the
  // RTL could not pair these flops with the netlist's.
  logic [MACROS-1:0][1:0][1:0][101:0]  queue_entry;
  logic [10:0]  written_seq  [MACROS];

  logic [MACROS-1:0] do_write;
  logic [MACROS-1:0] do_read;
  logic [MACROS-1:0] write_last;
  logic [10:0]       write_seq [MACROS];
  logic [7:0]        write_address [MACROS];
  logic [101:0]      write_data [MACROS];
  logic [MACROS-1:0] issue_reads;
  logic [MACROS-1:0] flush_reads;
  logic [1:0]        pop_count [MACROS][2];
  logic [101:0]      read_data [MACROS];

  always_comb begin
    writes_idle = 1'b1;
    for (int m = 0; m < MACROS; m++) begin
      do_write[m] = 1'b0;
      write_last[m] = 1'b0;
      write_seq[m] = stage_seq[0];
      write_address[m] = stage_base[0];
      write_data[m] = drain_word[0];
      for (int s = 0; s < WORDS; s++) begin
        if (stage_count[s] > 3'(s) && stage_macro[s] == 3'(m)) begin
          do_write[m] = 1'b1;
          write_last[m] = stage_count[s] == 3'(s + 1);
          write_seq[m] = stage_seq[s];
          write_address[m] = stage_base[s] + 8'(s);
          write_data[m] = (s == 0) ? drain_word[0] : held_word[s][s];
        end
      end
      do_read[m] = !do_write[m] && read_pending[m] != '0
        && (2'(queue_count[m][read_address[m][0]]) + 2'(read_flight[m] && read_flight_odd[m] == read_address[m][0])) < 2'd2;
      issue_reads[m] = count_valid && (3'(m) - count_r0) < 3'd6;
      flush_reads[m] = (3'(m) - last_r0[2:0] - 3'd2) < 3'd6;
      pop_count[m][0] = '0;
      pop_count[m][1] = '0;
      if (take_valid && !take_zero && take_select[m]) begin
        pop_count[m][0] = take_pops[0];
        pop_count[m][1] = take_pops[1];
      end
      for (int p = 0; p < 2; p++) begin
        if (flush_select[m][p] && flush_popped[m]) begin
          pop_count[m][p] = 2'd1;
        end
      end
    end
    for (int s = 0; s < WORDS; s++) begin
      writes_idle = writes_idle & (stage_count[s] == '0);
    end
  end

  // macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    dnr_sram_carry u_sram (
      .clk        (clk),
      .enable     (do_write[m] | do_read[m]),
      .write      (do_write[m]),
      .address    (do_write[m] ? write_address[m] : read_address[m]),
      .write_data (write_data[m]),
      .read_data  (read_data[m])
    );
  end

  // read requests and addresses
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (!rst_n || stripe_start) begin
        read_pending[m] <= '0;
        read_address[m] <= '0;
        read_flight[m] <= 1'b0;
      end else begin
        read_flight[m] <= do_read[m];
        if (flush_start && flush_reads[m]) begin
          read_pending[m] <= row_words;
          read_address[m] <= '0;
        end else begin
          read_pending[m] <= read_pending[m] + (issue_reads[m] ? 9'(issue_words) : 9'd0) - 9'(do_read[m]);
          if (do_read[m]) begin
            read_address[m] <= (9'(read_address[m]) == row_words - 9'd1) ? 8'd0 : read_address[m] + 8'd1;
          end
        end
      end
      read_flight_odd[m] <= read_address[m][0];
    end
  end

  // read-ahead queues, even and odd words, two entries each
  // A pop moves the younger word into entry 0, so the fill and the flush read fixed entries and
  // never select by age across the row of macros.
  logic [1:0] queue_left [MACROS][2];
  logic       queue_push [MACROS][2];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      for (int p = 0; p < 2; p++) begin
        queue_left[m][p] = queue_count[m][p] - pop_count[m][p];
        queue_push[m][p] = read_flight[m] && read_flight_odd[m] == 1'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      for (int p = 0; p < 2; p++) begin
        if (!rst_n || stripe_start) begin
          queue_count[m][p] <= '0;
        end else begin
          queue_count[m][p] <= queue_left[m][p] + 2'(queue_push[m][p]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      for (int p = 0; p < 2; p++) begin
        if (queue_left[m][p] == 2'd0 && queue_push[m][p]) begin
          queue_entry[m][p][0] <= read_data[m];
        end else if (pop_count[m][p] == 2'd1) begin
          queue_entry[m][p][0] <= queue_entry[m][p][1];
        end
        if (queue_left[m][p] == 2'd1 && queue_push[m][p]) begin
          queue_entry[m][p][1] <= read_data[m];
        end
      end
    end
  end

  // carried words written
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (!rst_n || stripe_start) begin
        written_seq[m] <= '1;
      end else if (do_write[m] && write_last[m]) begin
        written_seq[m] <= write_seq[m];
      end
    end
  end

  // fill words, batch column order
  // Batch 0 finds column j in word j / 3 of the row. A later batch needs only its new columns,
  // and the first of them sits at its phase in the first word that the batch has not freed.
  logic [1:0][1:0][101:0]  taken;
  logic [SPAN*34-1:0]      fill_words;

  always_comb begin
    taken = '0;
    for (int m = 0; m < MACROS; m++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int depth = 0; depth < 2; depth++) begin
          taken[parity][depth] = taken[parity][depth] | (queue_entry[m][parity][depth] & {102{take_select[m]}});
        end
      end
    end
    fill_words = '0;
    if (!take_zero) begin
      for (int j = 0; j < SPAN; j++) begin
        fill_words[j * 34 +: 34] = taken[(j / 3) % 2][j / 6][(j % 3) * 34 +: 34];
        if (!take_cursor.start && j >= SPAN - STEP) begin
          for (int p = 0; p < 3; p++) begin
            if (take_cursor.phase == 2'(p)) begin
              fill_words[j * 34 +: 34] = taken[(p + (p + j - SPAN + STEP) / 3) % 2][(p + j - SPAN + STEP) / 6][((p + j) % 3) * 34 +: 34];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_sums <= fill_words;
  end

  // flush sequence
  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      flush_pending <= 1'b0;
      flush_active <= 1'b0;
      flush_line <= '0;
      flush_word_count <= '0;
      flush_at_end <= 1'b0;
    end else begin
      if (drain_final) begin
        flush_pending <= 1'b1;
      end else if (flush_start) begin
        flush_pending <= 1'b0;
      end
      if (flush_start) begin
        flush_active <= 1'b1;
        flush_line <= '0;
        flush_word_count <= '0;
        flush_at_end <= row_words == 9'd1;
      end else if (flush_pop) begin
        if (flush_at_end) begin
          flush_word_count <= '0;
          flush_at_end <= row_words == 9'd1;
          flush_line <= flush_line + 3'd1;
          if (flush_line == 3'd5) begin
            flush_active <= 1'b0;
          end
        end else begin
          flush_word_count <= flush_word_count + 8'd1;
          flush_at_end <= 9'(flush_word_count) + 9'd2 == row_words;
        end
      end
    end
  end

  // The flushed queue is selected one-hot by macro and parity. Each macro moves the select on
  // from its own pop: to the other parity, or at the row's end to parity 0 of the next macro.
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (!rst_n || stripe_start) begin
        flush_select[m] <= '0;
      end else if (flush_start) begin
        flush_select[m] <= {1'b0, last_r0[2:0] + 3'd2 == 3'(m)};
      end else if (flush_popped[m]) begin
        flush_select[m] <= flush_at_end ? 2'b00 : {flush_select[m][0], flush_select[m][1]};
      end else if (flush_popped[(m + MACROS - 1) % MACROS] && flush_at_end) begin
        flush_select[m] <= 2'b01;
      end
    end
  end

  // flush output register
  // The flushed word is gathered from the queue heads of the whole macro row, so it goes to the
  // normalizer from a register of its own. Each macro pops its own queue from flush_load, and the
  // register loads whenever flush_load is high, so no gathered signal comes back to the macros
  // or to the register's enable.
  logic [101:0] flush_head;

  always_comb begin
    flush_head = '0;
    for (int m = 0; m < MACROS; m++) begin
      flush_ready_word[m] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        flush_ready_word[m] = flush_ready_word[m] | (flush_select[m][p] && queue_count[m][p] != '0);
        flush_head = flush_head | (queue_entry[m][p][0] & {102{flush_select[m][p]}});
      end
      flush_ready_word[m] = flush_ready_word[m] & flush_active;
      flush_popped[m] = flush_ready_word[m] & flush_load;
    end
  end

  assign flush_source = |flush_ready_word;
  assign flush_load = !flush_valid || flush_ready;
  assign flush_pop = flush_source && flush_load;

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      flush_valid <= 1'b0;
    end else if (flush_load) begin
      flush_valid <= flush_source;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_load) begin
      flush_row <= last_r0 + 12'd2 + 12'(flush_line);
      flush_word <= flush_word_count;
      flush_count <= flush_at_end ? tail_count : 2'd3;
      flush_sums <= flush_head;
    end
  end

  // store_ok, three registers deep: the next batch's carried words are written and no macro owes
  // too many reads. It is held low for four cycles after an issue, until the pipe has seen it.
  logic [10:0]       depend_seq;
  logic [MACROS-1:0] next_reads;
  logic              next_first_pass;
  logic              written_ok;
  logic              backlog_ok;
  logic [2:0]        issue_history;

  always_ff @(posedge clk) begin
    depend_seq <= next_seq - 11'(last_index) - 11'd1 + ((last_index - next_index < 8'(AHEAD)) ? 11'(last_index - next_index) : 11'(AHEAD));
    next_first_pass <= next_r0 == '0;
    for (int m = 0; m < MACROS; m++) begin
      next_reads[m] <= (3'(m) - next_r0[2:0]) < 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    logic written_all;
    logic backlog_all;

    written_all = 1'b1;
    backlog_all = 1'b1;
    for (int m = 0; m < MACROS; m++) begin
      if (next_reads[m] && !next_first_pass && 11'(written_seq[m] - depend_seq) >= 11'd1024) begin
        written_all = 1'b0;
      end
      if (next_reads[m] && read_pending[m] > 9'(BACKLOG)) begin
        backlog_all = 1'b0;
      end
    end
    written_ok <= written_all;
    backlog_ok <= backlog_all;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_history <= '0;
      store_ok <= 1'b0;
    end else begin
      issue_history <= {issue_history[1:0], batch_issue};
      store_ok <= !batch_issue && issue_history == '0 && written_ok && backlog_ok;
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
      assert (!(batch_issue && (batch_r0 != next_r0 || batch_index != next_index[6:0])))
        else $error("batch issued out of order");
      assert (!(batch_issue && batch_last != (next_index == last_index)))
        else $error("batch_last disagrees with the stripe width");
      assert (!(batch_issue && !store_ok))
        else $error("batch issued without store_ok");
      assert (!(carry_drain_valid && carry_drain_row < 3'd2))
        else $error("tile row 0 or 1 drained into the store");
      for (int s = 1; s < WORDS; s++) begin
        assert (!(carry_drain_valid && stage_count[s] > 3'(s) && stage_macro[s] == drain_macro))
          else $error("two drains write one macro at once");
      end
      assert (!(take_valid && !take_zero && (queue_count[take_macro][0] < 2'((take_needed + 3'(!take_first[0])) >> 1)
          || queue_count[take_macro][1] < 2'((take_needed + 3'(take_first[0])) >> 1))))
        else $error("fill words missing at the take");
      assert (!(take_valid && !take_zero && (take_pops[0] != 2'((take_words + 3'(!take_first[0])) >> 1)
          || take_pops[1] != 2'((take_words + 3'(take_first[0])) >> 1))))
        else $error("registered fill pops disagree with the fill position");
      assert (!(take_valid && (take_cursor.index[6:0] != take_index || take_cursor.start != (take_cursor.index == '0)
          || 32'(take_cursor.base) * 3 + 32'(take_cursor.phase) != STEP * 32'(take_cursor.index))))
        else $error("fill position out of step with the batch");
      assert (!(carry_drain_valid && (drain_cursor.index[6:0] != carry_drain_index
          || 32'(drain_cursor.base) * 3 + 32'(drain_cursor.phase) != STEP * 32'(drain_cursor.index))))
        else $error("drain position out of step with the batch");
      for (int m = 0; m < MACROS; m++) begin
        assert (!(flush_start && (queue_count[m][0] != '0 || queue_count[m][1] != '0 || read_pending[m] != '0 || read_flight[m])))
          else $error("flush started with reads outstanding");
      end
    end
  end

endmodule
