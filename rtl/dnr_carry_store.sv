// Carried-row store: eight single-port macros, stripe row R in macro R mod 8, three sums a word.
// Each macro has a write buffer that takes one drained row of a batch (up to four words) and a
// four-word read-ahead buffer that is filled from the batch's issue on and emptied by the fill of
// the tile row. Writes go first: a drain brings at most four words and the next drain to the same
// macro comes at least eight cycles later, so the write buffer is always empty when it arrives.
// After the stripe's last pass the six rows still held are read out in order for the normalizer.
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

  // fills for the lane combine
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
  localparam int WORDS = SPAN / 3;
  localparam int MACROS = 8;
  localparam int DEPTH = 4;
  localparam int BACKLOG = 12;

  // Words and batches line up only at three lanes (a batch advances two words).
  if (LANES != 3) begin : g_lanes
    $error("dnr_carry_store supports LANES = 3 only");
  end

  // sums in read words
  function automatic logic [2:0] words_of(input logic [3:0] count);
    case (count)
      4'd0: words_of = 3'd0;
      4'd1, 4'd2, 4'd3: words_of = 3'd1;
      4'd4, 4'd5, 4'd6: words_of = 3'd2;
      4'd7, 4'd8, 4'd9: words_of = 3'd3;
      default: words_of = 3'd4;
    endcase
  endfunction

  // stripe geometry
  logic [9:0]  width;
  logic [11:0] height;
  logic [6:0]  last_index;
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
  logic [19:0] batches_product;
  logic [19:0] words_product;

  assign batches_product = 20'({1'b0, width[9:1]} - 10'd4) * 20'd683;
  assign words_product = 20'(width + 10'd2) * 20'd683;

  always_ff @(posedge clk) begin
    last_index <= batches_product[17:11];
    row_words <= words_product[19:11];
    tail_count <= 2'(width - 10'(words_product[19:11]) * 10'd3 + 10'd3);
    last_r0 <= height - 12'd8;
  end

  // read words of a batch row: the columns it starts
  function automatic logic [2:0] read_words(input logic [6:0] index, input logic [9:0] stripe);
    logic [10:0] start;
    logic [10:0] left;

    start = (index == '0) ? 11'd0 : 11'(index * 6 + 6);
    left = {1'b0, stripe} - start;
    if (start >= {1'b0, stripe}) begin
      read_words = 3'd0;
    end else if (index == '0) begin
      read_words = words_of((left > 11'd12) ? 4'd12 : left[3:0]);
    end else begin
      read_words = words_of((left > 11'd6) ? 4'd6 : left[3:0]);
    end
  endfunction

  // issue, one cycle late
  logic        issue_valid;
  logic [11:0] issue_r0;
  logic [6:0]  issue_index;
  logic [2:0]  issue_words;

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
      issue_index <= batch_index;
    end
  end

  assign issue_words = read_words(issue_index, width);

  // next batch in order
  logic [11:0] next_r0;
  logic [6:0]  next_index;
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
        next_index <= next_index + 7'd1;
      end
    end
  end

  // drained batches
  logic [10:0] drain_seq;
  logic [2:0]  drain_macro;
  logic [2:0]  drain_words;
  logic        drain_final;

  assign drain_macro = carry_drain_r0[2:0] + carry_drain_row;
  assign drain_words = words_of(carry_drain_count);

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      drain_seq <= '0;
    end else if (carry_drain_valid && carry_drain_row == 3'd7) begin
      drain_seq <= drain_seq + 11'd1;
    end
  end

  assign drain_final = carry_drain_valid && carry_drain_row == 3'd7 && carry_drain_r0 == last_r0
    && carry_drain_index == last_index;

  // fill take
  logic [2:0] take_macro;
  logic       take_zero;
  logic [2:0] take_words;

  assign take_macro = fill_r0[2:0] + fill_row;
  assign take_zero = fill_r0 == '0 || fill_row >= 3'd6;
  assign take_words = read_words(fill_index, width);

  // flush control
  logic       flush_pending;
  logic       flush_active;
  logic       flush_start;
  logic [2:0] flush_line;
  logic [7:0] flush_word_count;
  logic [2:0] flush_macro;
  logic       flush_pop;
  logic       writes_idle;

  assign flush_start = flush_pending & writes_idle & ~flush_active;
  assign flush_macro = last_r0[2:0] + 3'd2 + flush_line;

  // per-macro state
  logic [8:0]   read_pending [MACROS];
  logic [7:0]   read_address [MACROS];
  logic [2:0]   read_fill    [MACROS];
  logic [1:0]   read_head    [MACROS];
  logic         read_flight  [MACROS];
  logic [101:0] read_entry   [MACROS][DEPTH];
  logic [2:0]   write_left   [MACROS];
  logic [1:0]   write_slot   [MACROS];
  logic [7:0]   write_address [MACROS];
  logic [10:0]  write_seq    [MACROS];
  logic [101:0] write_entry  [MACROS][WORDS];
  logic [10:0]  written_seq  [MACROS];

  logic [MACROS-1:0] do_write;
  logic [MACROS-1:0] do_read;
  logic [MACROS-1:0] issue_reads;
  logic [MACROS-1:0] flush_reads;
  logic [2:0]        pop_words [MACROS];
  logic [101:0]      read_data [MACROS];

  always_comb begin
    writes_idle = 1'b1;
    for (int m = 0; m < MACROS; m++) begin
      do_write[m] = write_left[m] != '0;
      do_read[m] = !do_write[m] && read_pending[m] != '0 && (read_fill[m] + 3'(read_flight[m])) < 3'(DEPTH);
      issue_reads[m] = issue_valid && issue_r0 != '0 && (3'(m) - issue_r0[2:0]) < 3'd6;
      flush_reads[m] = (3'(m) - last_r0[2:0] - 3'd2) < 3'd6;
      pop_words[m] = '0;
      if (fill_take && !take_zero && take_macro == 3'(m)) begin
        pop_words[m] = take_words;
      end
      if (flush_pop && flush_macro == 3'(m)) begin
        pop_words[m] = 3'd1;
      end
      writes_idle = writes_idle & !do_write[m];
    end
  end

  // macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    dnr_sram_carry u_sram (
      .clk        (clk),
      .enable     (do_write[m] | do_read[m]),
      .write      (do_write[m]),
      .address    (do_write[m] ? write_address[m] : read_address[m]),
      .write_data (write_entry[m][write_slot[m]]),
      .read_data  (read_data[m])
    );
  end

  // read side
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (!rst_n || stripe_start) begin
        read_pending[m] <= '0;
        read_address[m] <= '0;
        read_fill[m] <= '0;
        read_head[m] <= '0;
        read_flight[m] <= 1'b0;
      end else begin
        read_flight[m] <= do_read[m];
        read_fill[m] <= read_fill[m] + 3'(read_flight[m]) - pop_words[m];
        read_head[m] <= read_head[m] + pop_words[m][1:0];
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
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (read_flight[m]) begin
        read_entry[m][read_head[m] + read_fill[m][1:0]] <= read_data[m];
      end
    end
  end

  // write side
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (!rst_n || stripe_start) begin
        write_left[m] <= '0;
        written_seq[m] <= '1;
      end else if (carry_drain_valid && drain_macro == 3'(m)) begin
        write_left[m] <= drain_words;
      end else if (do_write[m]) begin
        write_left[m] <= write_left[m] - 3'd1;
        if (write_left[m] == 3'd1) begin
          written_seq[m] <= write_seq[m];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (carry_drain_valid && drain_macro == 3'(m)) begin
        write_slot[m] <= '0;
        write_address[m] <= {carry_drain_index, 1'b0};
        write_seq[m] <= drain_seq;
        for (int w = 0; w < WORDS; w++) begin
          for (int i = 0; i < 3; i++) begin
            write_entry[m][w][i * 34 +: 34] <= (4'(3 * w + i) < carry_drain_count) ? carry_drain_sums[(3 * w + i) * 34 +: 34] : 34'd0;
          end
        end
      end else if (do_write[m]) begin
        write_slot[m] <= write_slot[m] + 2'd1;
        write_address[m] <= write_address[m] + 8'd1;
      end
    end
  end

  // fill words, batch column order
  logic [101:0] take_entry [WORDS];

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      take_entry[w] = read_entry[take_macro][read_head[take_macro] + 2'(w)];
    end
    fill_sums = '0;
    if (!take_zero) begin
      if (fill_index == '0) begin
        for (int w = 0; w < WORDS; w++) begin
          fill_sums[w * 102 +: 102] = take_entry[w];
        end
      end else begin
        fill_sums[SPAN * 34 - 1 -: 204] = {take_entry[1], take_entry[0]};
      end
    end
  end

  // flush sequence
  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      flush_pending <= 1'b0;
      flush_active <= 1'b0;
      flush_line <= '0;
      flush_word_count <= '0;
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
      end else if (flush_pop) begin
        if (9'(flush_word_count) == row_words - 9'd1) begin
          flush_word_count <= '0;
          flush_line <= flush_line + 3'd1;
          if (flush_line == 3'd5) begin
            flush_active <= 1'b0;
          end
        end else begin
          flush_word_count <= flush_word_count + 8'd1;
        end
      end
    end
  end

  assign flush_valid = flush_active && read_fill[flush_macro] != '0;
  assign flush_pop = flush_valid & flush_ready;
  assign flush_row = last_r0 + 12'd2 + 12'(flush_line);
  assign flush_word = flush_word_count;
  assign flush_count = (9'(flush_word_count) == row_words - 9'd1) ? tail_count : 2'd3;
  assign flush_sums = read_entry[flush_macro][read_head[flush_macro]];

  // store_ok: the next batch's carried words are written and no macro owes too many reads
  logic [10:0]       depend_seq;
  logic [MACROS-1:0] next_reads;
  logic              written_ok;
  logic              backlog_ok;

  assign depend_seq = next_seq - 11'(last_index) - 11'd1 + 11'(next_index != last_index);

  always_comb begin
    written_ok = 1'b1;
    backlog_ok = 1'b1;
    for (int m = 0; m < MACROS; m++) begin
      logic [10:0] ahead;

      next_reads[m] = (3'(m) - next_r0[2:0]) < 3'd6;
      ahead = written_seq[m] - depend_seq;
      if (next_reads[m] && next_r0 != '0 && ahead[10]) begin
        written_ok = 1'b0;
      end
      if (next_reads[m] && read_pending[m] > 9'(BACKLOG)) begin
        backlog_ok = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ok <= 1'b0;
    end else begin
      store_ok <= !batch_issue && !issue_valid && written_ok && backlog_ok;
    end
  end

  // rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(batch_issue && (batch_r0 != next_r0 || batch_index != next_index)))
        else $error("batch issued out of order");
      assert (!(batch_issue && batch_last != (batch_index == last_index)))
        else $error("batch_last disagrees with the stripe width");
      assert (!(batch_issue && !store_ok))
        else $error("batch issued without store_ok");
      assert (!(carry_drain_valid && carry_drain_row < 3'd2))
        else $error("tile row 0 or 1 drained into the store");
      assert (!(carry_drain_valid && write_left[drain_macro] != '0))
        else $error("write buffer overflow");
      assert (!(fill_take && !take_zero && read_fill[take_macro] < take_words))
        else $error("fill words missing at the update");
      for (int m = 0; m < MACROS; m++) begin
        assert (!(flush_start && (read_fill[m] != '0 || read_pending[m] != '0 || read_flight[m])))
          else $error("flush started with reads outstanding");
      end
    end
  end

endmodule
