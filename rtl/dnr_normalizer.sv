// Normalizer: turns finished partial sums into output samples and sends the stripe out
// in raster order. Both rows that a pass completes are divided, packed six to a word and parked
// in their own line-buffer macros, and we read the rows back in raster order into the output
// FIFO through a gearbox, which keeps one sample stream across rows. The store's six flush rows run through both
// dividers straight into the FIFO, behind slots held for the parked beats still to come. On a
// stripe wider than 96 the first flush row is parked as well, so the flush never waits for the
// readout of row H-7.
module dnr_normalizer #(
  parameter int LANES = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Low from the first edge that samples core_rst_n low until the pipelined reset has ended.
  // It defaults high so that the block still builds where it is not connected.
  input  logic                          port_enable = 1'b1,

  // stripe control
  input  logic                          stripe_start,
  input  logic [9:0]                    stripe_width,
  input  logic [11:0]                   stripe_height,
  output logic                          stripe_done,

  // tile drains of rows 0 and 1
  input  logic                          norm_drain_valid,
  input  logic                          norm_drain_row,
  input  logic [11:0]                   norm_drain_r0,
  input  logic [9:0]                    norm_drain_col,
  input  logic [3:0]                    norm_drain_count,
  input  logic [(2*LANES+6)*34-1:0]     norm_drain_sums,

  // carried-row store flush
  input  logic                          flush_valid,
  output logic                          flush_ready,
  input  logic [11:0]                   flush_row,
  input  logic [7:0]                    flush_word,
  input  logic [1:0]                    flush_count,
  input  logic [101:0]                  flush_sums,

  // line buffer parking and readout
  // Port 0 parks the even rows and port 1 the odd ones. The rows' macros (row mod 10) are kept
  // one-hot beside the row numbers, so that the line buffer's macro pins see no division.
  output logic [1:0]                    park_wr_valid,
  output logic [2*12-1:0]               park_wr_row,
  output logic [2*10-1:0]               park_wr_macro,
  output logic [2*7-1:0]                park_wr_word,
  output logic [2*60-1:0]               park_wr_data,
  output logic                          park_rd_valid,
  output logic [11:0]                   park_rd_row,
  output logic [9:0]                    park_rd_macro,
  output logic [6:0]                    park_rd_word,
  input  logic [59:0]                   park_rd_data,
  input  logic                          park_rd_data_valid,
  output logic                          park_rd_done,
  output logic [2*12-1:0]               park_next_row,

  // output stream
  output logic [79:0]                   m_axis_pix_tdata,
  output logic                          m_axis_pix_tvalid,
  output logic                          m_axis_pix_tuser,
  output logic                          m_axis_pix_tlast,
  input  logic                          m_axis_pix_tready
);

  localparam int SPAN = 2 * LANES + 6;

  // Every beat passes the FIFO. Its 30 beats and the gearbox ride out a burst at the sink, which
  // takes 8 samples a cycle while the line buffer returns at most 6.
  localparam int FIFO_ROWS = 30;
  localparam int FIFO_SAMPLES = 8 * FIFO_ROWS;

  // readout gearbox, 48 samples for the words in flight and those held
  localparam int GEAR = 48;
  localparam int GEAR_SLOTS = GEAR / 2;

  // stripe geometry
  localparam int DIRECT_WIDTH = 96;

  logic [9:0]  width;
  logic [11:0] last_row;
  logic        park_flush;
  logic [11:0] last_parked_row;

  always_ff @(posedge clk) begin
    width <= stripe_width;
    last_row <= stripe_height - 12'd1;
    park_flush <= stripe_width > 10'(DIRECT_WIDTH);
    last_parked_row <= stripe_height - ((stripe_width > 10'(DIRECT_WIDTH)) ? 12'd6 : 12'd7);
  end

  // Drain buffers. Each row has a head record that feeds its divider one entry a cycle and a
  // tail that holds the next drain while the head is busy. Only the last batch of a pass brings
  // more than 2L entries, and at one divider a row the backlog it leaves is gone two batches
  // later, so a wide drain always finds the head free and the tail needs only 2L entries.
  localparam int TAIL = 2 * LANES;

  logic [33:0] head_sums [2][SPAN];
  logic [3:0]  head_count [2];
  logic        head_valid [2];
  logic [33:0] tail_sums [2][TAIL];
  logic [3:0]  tail_count [2];
  logic        tail_valid [2];
  logic [3:0]  entry [2];
  logic        entry_take [2];
  logic [33:0] entry_sum [2];
  logic        drain_in [2];
  logic        head_free [2];

  // The entry index is 4 bits for SPAN entries, so the select is written out to keep every
  // tool from reading past the end of the head.
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      entry_sum[row] = '0;
      for (int i = 0; i < SPAN; i++) begin
        if (entry[row] == 4'(i)) begin
          entry_sum[row] = head_sums[row][i];
        end
      end
    end
  end

  for (genvar row = 0; row < 2; row++) begin : g_drain
    assign drain_in[row] = norm_drain_valid && (norm_drain_row == row[0]);
    assign entry_take[row] = head_valid[row];
    assign head_free[row] = !head_valid[row] || (entry[row] == head_count[row] - 4'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[row] <= 1'b0;
        tail_valid[row] <= 1'b0;
        entry[row] <= 4'd0;
      end else if (head_free[row]) begin
        head_valid[row] <= tail_valid[row] || drain_in[row];
        tail_valid[row] <= tail_valid[row] && drain_in[row];
        entry[row] <= 4'd0;
      end else begin
        tail_valid[row] <= tail_valid[row] || drain_in[row];
        entry[row] <= entry[row] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (head_free[row] && (tail_valid[row] || drain_in[row])) begin
        for (int i = 0; i < TAIL; i++) begin
          head_sums[row][i] <= tail_valid[row] ? tail_sums[row][i] : norm_drain_sums[34*i +: 34];
        end
        for (int i = TAIL; i < SPAN; i++) begin
          head_sums[row][i] <= norm_drain_sums[34*i +: 34];
        end
        head_count[row] <= tail_valid[row] ? tail_count[row] : norm_drain_count;
      end
      if (drain_in[row] && (!head_free[row] || tail_valid[row])) begin
        for (int i = 0; i < TAIL; i++) begin
          tail_sums[row][i] <= norm_drain_sums[34*i +: 34];
        end
        tail_count[row] <= norm_drain_count;
      end
    end
  end

  // flush queue
  logic [33:0] flush_queue [6];
  logic [2:0]  flush_used;
  logic        flush_accept;
  logic        flush_mode;
  logic [1:0]  flush_take;
  logic [2:0]  flush_kept;

  assign flush_accept = flush_valid && flush_ready;

  // Flush sums use the dividers only when no drain is waiting, so each divider sends its last
  // drained sample before its first flush sample, and the flush rows enter the FIFO behind
  // every parked row.
  assign flush_mode = !entry_take[0] && !entry_take[1];
  assign flush_take = !flush_mode ? 2'd0 : (flush_used >= 3'd2) ? 2'd2 : {1'b0, flush_used[0]};
  assign flush_kept = flush_used - {1'b0, flush_take};

  logic [2:0] flush_used_next;
  logic [2:0] flush_used_accepted;

  assign flush_used_accepted = flush_kept + {1'b0, flush_count};
  assign flush_used_next = flush_accept ? flush_used_accepted : flush_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_used <= 3'd0;
    end else begin
      flush_used <= flush_used_next;
    end
  end

  logic [2:0]  flush_offset [6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      flush_offset[i] = 3'(i) - flush_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (flush_accept && (i >= flush_kept) && (i < flush_kept + {1'b0, flush_count})) begin
        case (flush_offset[i])
          3'd0: flush_queue[i] <= flush_sums[33:0];
          3'd1: flush_queue[i] <= flush_sums[67:34];
          default: flush_queue[i] <= flush_sums[101:68];
        endcase
      end else if (i + flush_take < 6) begin
        flush_queue[i] <= flush_queue[i + flush_take];
      end
    end
  end

  // dividers; divider 0 serves row 0 and the flush, divider 1 row 1 and the flush
  logic        divide_valid [2];
  logic        divide_park [2];
  logic [33:0] divide_sum [2];
  logic        result_valid [2];
  logic        result_park [2];
  logic        ahead_valid [2];
  logic        ahead_park [2];
  logic [9:0]  result [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_valid[0] <= 1'b0;
      divide_valid[1] <= 1'b0;
    end else begin
      divide_valid[0] <= entry_take[0] || (flush_take != 2'd0);
      divide_valid[1] <= entry_take[1] || (flush_take == 2'd2);
    end
    divide_sum[0] <= entry_take[0] ? entry_sum[0] : flush_queue[0];
    divide_sum[1] <= entry_take[1] ? entry_sum[1] : flush_queue[1];
    divide_park[0] <= entry_take[0];
    divide_park[1] <= entry_take[1];
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_divider
    dnr_divider #(.TAG_BITS(1)) u_divider (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (divide_valid[unit]),
      .in_tag    (divide_park[unit]),
      .in_sum    (divide_sum[unit]),
      .out_valid (result_valid[unit]),
      .out_tag   (result_park[unit]),
      .next_valid(ahead_valid[unit]),
      .next_tag  (ahead_park[unit]),
      .out_sample(result[unit])
    );
  end

  // output FIFO
  // The gearbox writes the parked rows' beats in order, and the staging row the direct flush
  // beats, at a second pointer that starts past the slots held for the beats that the gearbox
  // still owes. The FIFO is read in the same order, so a direct beat waits until the gearbox
  // has filled every held slot. The staging row has the write port first: the gearbox waits in
  // any cycle in which the samples leaving the dividers next could fill the staging row. The next
  // stripe's gearbox starts at the direct pointer.
  logic [9:0]  staging [8];
  logic [2:0]  staging_used;
  logic [9:0]  combined [10];
  logic [3:0]  combined_used;
  logic        staging_write;
  logic        to_fifo [2];
  logic        gear_active;
  logic        gear_push;
  logic [79:0] gear_data_beat;
  logic [79:0] fifo [FIFO_ROWS];
  logic [4:0]  fifo_write_row;
  logic [4:0]  direct_write_row;
  logic        staging_due;
  logic [FIFO_ROWS-1:0] fifo_read_select;
  logic [4:0]  fifo_rows_used;
  logic [4:0]  direct_rows_used;
  logic        fifo_read;
  logic        direct_read;
  logic [7:0]  room;
  logic        room_ok;
  logic        room_freed;
  logic        held;
  logic [4:0]  held_left;
  logic [4:0]  owed;
  logic        hold_now;

  always_comb begin
    combined_used = {1'b0, staging_used} + (to_fifo[0] ? 4'd1 : 4'd0) + (to_fifo[1] ? 4'd1 : 4'd0);
    for (int i = 0; i < 10; i++) begin
      if (i < staging_used) begin
        combined[i] = staging[i];
      end else if (i == staging_used) begin
        combined[i] = to_fifo[0] ? result[0] : result[1];
      end else begin
        combined[i] = result[1];
      end
    end
  end

  logic [5:0]  held_end;

  assign held_end = {1'b0, fifo_write_row} + {1'b0, owed};
  assign staging_write = combined_used >= 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_used <= 3'd0;
      staging_due <= 1'b0;
      fifo_write_row <= 5'd0;
      direct_write_row <= 5'd0;
      fifo_read_select <= FIFO_ROWS'(1);
      fifo_rows_used <= 5'd0;
      direct_rows_used <= 5'd0;
    end else begin
      staging_used <= combined_used[2:0];
      staging_due <= {1'b0, combined_used[2:0]} + ((ahead_valid[0] && !ahead_park[0]) ? 4'd1 : 4'd0)
                     + ((ahead_valid[1] && !ahead_park[1]) ? 4'd1 : 4'd0) >= 4'd8;
      if (stripe_start && held) begin
        fifo_write_row <= direct_write_row;
      end else if (gear_push) begin
        fifo_write_row <= (fifo_write_row == 5'(FIFO_ROWS - 1)) ? 5'd0 : fifo_write_row + 5'd1;
      end
      if (hold_now) begin
        direct_write_row <= (held_end >= 6'(FIFO_ROWS)) ? 5'(held_end - 6'(FIFO_ROWS)) : held_end[4:0];
      end else if (staging_write) begin
        direct_write_row <= (direct_write_row == 5'(FIFO_ROWS - 1)) ? 5'd0 : direct_write_row + 5'd1;
      end
      if (fifo_read) begin
        fifo_read_select <= {fifo_read_select[FIFO_ROWS-2:0], fifo_read_select[FIFO_ROWS-1]};
      end
      fifo_rows_used <= fifo_rows_used + (gear_push ? 5'd1 : 5'd0) - ((fifo_read && !direct_read) ? 5'd1 : 5'd0);
      direct_rows_used <= direct_rows_used + (staging_write ? 5'd1 : 5'd0) - (direct_read ? 5'd1 : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      staging[i] <= staging_write ? ((i < 2) ? combined[i + 8] : staging[i]) : combined[i];
    end
    for (int row = 0; row < FIFO_ROWS; row++) begin
      if ((gear_push && fifo_write_row == 5'(row)) || (staging_write && direct_write_row == 5'(row))) begin
        for (int i = 0; i < 8; i++) begin
          fifo[row][10*i +: 10] <= gear_push ? gear_data_beat[10*i +: 10] : combined[i];
        end
      end
    end
  end

  // flush packer
  // The flush brings two samples a cycle at most, the first from divider 0. On a wide stripe its
  // first row, H-6, is packed like a drained row and parked on port 0, in the row that port 0's
  // drain packer would take next. Its last sample may share a cycle with the first of row H-5,
  // which goes to the staging row.
  logic [11:0] drain_next_row;
  logic [9:0]  drain_next_macro;
  logic        flush_sample [2];
  logic        flush_parking;
  logic        parking_now;
  logic        to_packer [2];
  logic        flush_pack_at_end;
  logic        flush_started;
  logic [11:0] flush_pack_row;
  logic [9:0]  flush_pack_macro;
  logic [9:0]  flush_pack_column;
  logic [2:0]  flush_pack_slot;
  logic [6:0]  flush_pack_word;
  logic [59:0] flush_pack_data;
  logic [11:0] flush_row_next;
  logic [9:0]  flush_macro_next;
  logic [9:0]  flush_column_next;
  logic [2:0]  flush_slot_next;
  logic [6:0]  flush_word_next;
  logic [59:0] flush_data_next;
  logic        flush_emit;
  logic [11:0] flush_emit_row;
  logic [9:0]  flush_emit_macro;
  logic [6:0]  flush_emit_word;
  logic [59:0] flush_emit_data;
  logic        flush_emit_last;

  assign flush_sample[0] = result_valid[0] && !result_park[0];
  assign flush_sample[1] = result_valid[1] && !result_park[1];
  assign parking_now = flush_parking && park_flush;
  assign to_packer[0] = flush_sample[0] && parking_now;
  assign to_packer[1] = flush_sample[1] && parking_now && !(flush_sample[0] && flush_pack_at_end);
  assign to_fifo[0] = flush_sample[0] && !to_packer[0];
  assign to_fifo[1] = flush_sample[1] && !to_packer[1];

  always_comb begin
    flush_row_next = flush_started ? flush_pack_row : drain_next_row;
    flush_macro_next = flush_started ? flush_pack_macro : drain_next_macro;
    flush_column_next = flush_pack_column;
    flush_slot_next = flush_pack_slot;
    flush_word_next = flush_pack_word;
    flush_data_next = flush_pack_data;
    flush_emit = 1'b0;
    flush_emit_row = flush_row_next;
    flush_emit_macro = flush_macro_next;
    flush_emit_word = flush_word_next;
    flush_emit_data = flush_data_next;
    flush_emit_last = 1'b0;
    for (int unit = 0; unit < 2; unit++) begin
      if (to_packer[unit]) begin
        for (int slot = 0; slot < 6; slot++) begin
          if (flush_slot_next == 3'(slot)) begin
            flush_data_next[10*slot +: 10] = result[unit];
          end
        end
        if (flush_slot_next == 3'd5 || flush_column_next == width - 10'd1) begin
          flush_emit = 1'b1;
          flush_emit_row = flush_row_next;
          flush_emit_macro = flush_macro_next;
          flush_emit_word = flush_word_next;
          flush_emit_data = flush_data_next;
          flush_emit_last = flush_column_next == width - 10'd1;
          flush_data_next = 60'd0;
          flush_slot_next = 3'd0;
          if (flush_column_next == width - 10'd1) begin
            flush_column_next = 10'd0;
            flush_word_next = 7'd0;
            flush_row_next = flush_row_next + 12'd1;
            flush_macro_next = {flush_macro_next[8:0], flush_macro_next[9]};
          end else begin
            flush_column_next = flush_column_next + 10'd1;
            flush_word_next = flush_word_next + 7'd1;
          end
        end else begin
          flush_column_next = flush_column_next + 10'd1;
          flush_slot_next = flush_slot_next + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      flush_parking <= 1'b1;
      flush_pack_at_end <= 1'b0;
      flush_started <= 1'b0;
      flush_pack_column <= 10'd0;
      flush_pack_slot <= 3'd0;
      flush_pack_word <= 7'd0;
      flush_pack_data <= 60'd0;
    end else if (to_packer[0]) begin
      flush_parking <= !flush_emit_last;
      flush_pack_at_end <= flush_column_next == width - 10'd1;
      flush_started <= 1'b1;
      flush_pack_column <= flush_column_next;
      flush_pack_slot <= flush_slot_next;
      flush_pack_word <= flush_word_next;
      flush_pack_data <= flush_data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (to_packer[0]) begin
      flush_pack_row <= flush_row_next;
      flush_pack_macro <= flush_macro_next;
    end
  end

  // parking: results packed into line-buffer words, one drain packer for each row of the pass,
  // even rows on port 0 and odd rows on port 1
  logic [11:0] parked_row [2];
  logic [6:0]  parked_words [2];
  logic        drain_write [2];
  logic        flush_write [2];

  assign park_next_row = {parked_row[1], parked_row[0]};

  for (genvar port = 0; port < 2; port++) begin : g_park
    logic [9:0]  park_column;
    logic [2:0]  park_slot;
    logic [6:0]  park_word;
    logic [11:0] park_row;
    logic [9:0]  park_macro;
    logic [59:0] park_data;
    logic [59:0] park_data_next;
    logic        park_sample;
    logic        park_row_end;
    logic        park_wr_last;

    assign park_sample = result_valid[port] && result_park[port];
    assign park_row_end = park_column == width - 10'd1;
    assign drain_write[port] = park_sample && ((park_slot == 3'd5) || park_row_end);
    assign flush_write[port] = flush_emit && (flush_emit_row[0] == port[0]);

    // Each slot is selected on its own. Yosys read a variable part-select here differently
    // from Verilator, and parked words kept only slot 0.
    always_comb begin
      for (int slot = 0; slot < 6; slot++) begin
        park_data_next[10*slot +: 10] = (park_slot == 3'(slot)) ? result[port] : park_data[10*slot +: 10];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        park_wr_valid[port] <= 1'b0;
        park_column <= 10'd0;
        park_slot <= 3'd0;
        park_word <= 7'd0;
        park_row <= 12'(port);
        park_macro <= 10'(1 << port);
      end else begin
        park_wr_valid[port] <= drain_write[port] || flush_write[port];
        if (stripe_start) begin
          park_column <= 10'd0;
          park_slot <= 3'd0;
          park_word <= 7'd0;
          park_row <= 12'(port);
          park_macro <= 10'(1 << port);
        end else if (park_sample) begin
          if (park_row_end) begin
            park_column <= 10'd0;
            park_slot <= 3'd0;
            park_word <= 7'd0;
            park_row <= park_row + 12'd2;
            park_macro <= {park_macro[7:0], park_macro[9:8]};
          end else begin
            park_column <= park_column + 10'd1;
            if (park_slot == 3'd5) begin
              park_slot <= 3'd0;
              park_word <= park_word + 7'd1;
            end else begin
              park_slot <= park_slot + 3'd1;
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (park_sample) begin
        if ((park_slot == 3'd5) || park_row_end) begin
          park_data <= 60'd0;
        end else begin
          park_data <= park_data_next;
        end
      end else if (stripe_start) begin
        park_data <= 60'd0;
      end
      park_wr_row[12*port +: 12] <= flush_write[port] ? flush_emit_row : park_row;
      park_wr_macro[10*port +: 10] <= flush_write[port] ? flush_emit_macro : park_macro;
      park_wr_word[7*port +: 7] <= flush_write[port] ? flush_emit_word : park_word;
      park_wr_data[60*port +: 60] <= flush_write[port] ? flush_emit_data : park_data_next;
      park_wr_last <= flush_write[port] ? flush_emit_last : park_row_end;
    end

    if (port == 0) begin : g_next
      assign drain_next_row = park_row;
      assign drain_next_macro = park_macro;
    end

    // Parking progress lags the write port by a cycle, so a readout request reaches the line
    // buffer at least two cycles after the write of the same word.
    always_ff @(posedge clk) begin
      if (!rst_n || stripe_start) begin
        parked_row[port] <= 12'(port);
        parked_words[port] <= 7'd0;
      end else if (park_wr_valid[port]) begin
        parked_row[port] <= park_wr_last ? park_wr_row[12*port +: 12] + 12'd2 : park_wr_row[12*port +: 12];
        parked_words[port] <= park_wr_last ? 7'd0 : park_wr_word[7*port +: 7] + 7'd1;
      end
    end
  end

  // output sequence
  logic        output_active;
  logic [11:0] output_row;
  logic [9:0]  output_column;
  logic        beat_ready;
  logic        beat_push;
  logic [79:0] beat_data;
  logic        beat_user;
  logic        beat_last;
  logic        beat_end;
  logic        skid_valid;

  logic [79:0] fifo_head;

  always_comb begin
    fifo_head = '0;
    for (int r = 0; r < FIFO_ROWS; r++) begin
      fifo_head = fifo_head | (fifo[r] & {80{fifo_read_select[r]}});
    end
  end

  assign beat_ready = fifo_rows_used != 5'd0 || (held && held_left == 5'd0 && direct_rows_used != 5'd0);
  assign beat_push = output_active && beat_ready && !skid_valid;
  assign fifo_read = beat_push;
  assign direct_read = fifo_read && fifo_rows_used == 5'd0;
  assign beat_data = fifo_head;

  assign beat_user = (output_row == 12'd0) && (output_column == 10'd0);
  assign beat_last = output_column == width - 10'd8;
  assign beat_end = beat_last && (output_row == last_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_active <= 1'b0;
      output_row <= 12'd0;
      output_column <= 10'd0;
    end else if (stripe_start) begin
      output_active <= 1'b1;
      output_row <= 12'd0;
      output_column <= 10'd0;
    end else if (beat_push) begin
      if (beat_last) begin
        output_column <= 10'd0;
        output_row <= output_row + 12'd1;
        if (beat_end) begin
          output_active <= 1'b0;
        end
      end else begin
        output_column <= output_column + 10'd8;
      end
    end
  end

  // Readout gearbox: a ring of 24 two-sample slots that holds the parked rows as one stream.
  // A row's last word may be short, so a word is written into the next one to three slots. Rows
  // are whole beats long, so beat k (k = 0..5) always reads slots 4k .. 4k+3. The write slot and
  // the beat are kept one-hot, so the FIFO's write data is an AND-OR of flops.
  localparam int GEAR_BEATS = GEAR / 8;

  logic [19:0] gear [GEAR_SLOTS];
  logic [GEAR_SLOTS-1:0] gear_write;
  logic [GEAR_BEATS-1:0] gear_beat;
  logic [5:0]  gear_used;
  logic [9:0]  gear_sample [8];
  logic [9:0]  gear_column;
  logic [11:0] rows_after;
  logic        gear_last;
  logic        read_active;
  logic [11:0] readout_row;
  logic [9:0]  readout_macro;
  logic        readout_freed;
  logic        return_valid;
  logic [59:0] return_data;
  logic [2:0]  return_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      gear_sample[i] = 10'd0;
      for (int k = 0; k < GEAR_BEATS; k++) begin
        gear_sample[i] = gear_sample[i] | (gear[4 * k + i / 2][10 * (i % 2) +: 10] & {10{gear_beat[k]}});
      end
      gear_data_beat[10*i +: 10] = gear_sample[i];
    end
  end

  // The push reads only flops, since it fans out to the FIFO's write port. gear_last, the row's
  // last beat, is a flop too, set a push ahead.
  assign gear_push = gear_active && (gear_used >= 6'd8) && (held || room_ok) && !staging_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gear_active <= 1'b0;
      gear_column <= 10'd0;
      gear_last <= 1'b0;
    end else if (stripe_start) begin
      gear_active <= 1'b1;
      gear_column <= 10'd0;
      gear_last <= width == 10'd8;
    end else if (gear_push) begin
      gear_last <= gear_last ? width == 10'd8 : gear_column + 10'd16 == width;
      if (gear_last) begin
        gear_column <= 10'd0;
        if (rows_after == 12'd0) begin
          gear_active <= 1'b0;
        end
      end else begin
        gear_column <= gear_column + 10'd8;
      end
    end
  end

  // held slots
  // Once the gearbox is on one of the last two parked rows, the beats that it still owes are
  // known, and they are held in one step when the FIFO has room for them. From then on a gear
  // push fills a held slot and takes no room. The owed count starts at two rows' beats when the
  // gearbox enters the second to last row and falls with each push.
  logic [7:0]  owed_beats;
  logic        near_end;
  logic [7:0]  room_base;

  always_ff @(posedge clk) begin
    if (stripe_start) begin
      rows_after <= last_parked_row;
      near_end <= last_parked_row <= 12'd1;
      owed_beats <= last_parked_row == 12'd0 ? {1'b0, width[9:3]} : {width[9:3], 1'b0};
    end else if (gear_push) begin
      if (gear_last) begin
        rows_after <= rows_after - 12'd1;
      end
      if (near_end) begin
        owed_beats <= owed_beats - 8'd1;
      end else if (gear_last && rows_after == 12'd2) begin
        near_end <= 1'b1;
        owed_beats <= {width[9:3], 1'b0};
      end
    end
  end

  // The test is registered, and the slots are held a cycle after it passes. Until then a push
  // takes 8 samples of room and one owed beat, and a read returns room, so it still passes.
  logic hold_ready;

  assign owed = gear_active ? owed_beats[4:0] : 5'd0;
  assign hold_now = hold_ready && !held;

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      hold_ready <= 1'b0;
    end else begin
      hold_ready <= output_active && !held && !hold_ready
                    && (!gear_active || (near_end && owed_beats <= 8'd30 && {3'd0, room[7:3]} >= owed_beats));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      held <= 1'b0;
      held_left <= 5'd0;
    end else if (hold_now) begin
      held <= 1'b1;
      held_left <= owed - (gear_push ? 5'd1 : 5'd0);
    end else if (gear_push && held) begin
      held_left <= held_left - 5'd1;
    end
  end

  // FIFO room and the flush's ready
  // Room counts FIFO samples neither filled nor held. A beat read from the FIFO returns its room
  // a cycle later, from a flop, because the read is decided at the output register beside the
  // east pins. The flush's ready is a register, and both outcomes of a flush word are worked out
  // ahead, so the accept, which comes from the store, only selects one. Words of a parked flush
  // row need no room.
  logic [7:0] room_held;
  logic [7:0] room_accepted;
  logic [9:0] accept_column;
  logic       accept_parking;
  logic       accept_row_end;
  logic       ready_held;
  logic       ready_accepted;

  assign room_base = room + (room_freed ? 8'd8 : 8'd0);
  // The accepted outcome asks for 6 samples of held room, 3 for the word taken and 3 for the next,
  // so that the count from the store meets no subtraction.
  logic room_after_word;

  assign room_held = room_base - (hold_now ? {owed, 3'd0} : (gear_push && !held) ? 8'd8 : 8'd0);
  assign room_accepted = room_held - {6'd0, flush_count};
  assign accept_row_end = accept_column + {8'd0, flush_count} >= width;
  assign room_after_word = room_held >= 8'd6;
  assign ready_held = (flush_kept <= 3'd3) && ((park_flush && accept_parking) || ((held || hold_now) && room_held >= 8'd3));
  assign ready_accepted = (flush_used_accepted <= 3'd3)
                          && ((park_flush && accept_parking && !accept_row_end) || ((held || hold_now) && room_after_word));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_freed <= 1'b0;
      room <= 8'(FIFO_SAMPLES);
      room_ok <= 1'b1;
      flush_ready <= 1'b1;
    end else begin
      room_freed <= fifo_read;
      room <= (flush_accept && !(park_flush && accept_parking)) ? room_accepted : room_held;
      room_ok <= ((flush_accept && !(park_flush && accept_parking)) ? room_accepted : room_held) >= 8'd8;
      flush_ready <= flush_accept ? ready_accepted : ready_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      accept_column <= 10'd0;
      accept_parking <= 1'b1;
    end else if (flush_accept && accept_parking) begin
      accept_column <= accept_column + {8'd0, flush_count};
      accept_parking <= !accept_row_end;
    end
  end

  // readout of a parked row
  // The readout sits by the line buffer and the gearbox by the output pins, so the readout
  // learns of each push a cycle later. It moves to the next row with the last word's request.
  logic [6:0]  read_word;
  logic [9:0]  read_column;
  logic [9:0]  return_column;
  logic [5:0]  credit;
  logic        read_parked;
  logic        read_request;
  logic [5:0]  gear_kept;
  logic        return_last;
  logic [2:0]  return_samples;
  logic        gear_load;
  logic [59:0] gear_data;
  logic [2:0]  gear_samples;
  logic        read_row_end;

  logic [11:0] source_row;
  logic [6:0]  source_words;

  assign source_row = readout_row[0] ? parked_row[1] : parked_row[0];
  assign source_words = readout_row[0] ? parked_words[1] : parked_words[0];
  assign read_parked = (source_row != readout_row) ? (source_row > readout_row) : (source_words > read_word);
  assign gear_kept = gear_used - (gear_push ? 6'd8 : 6'd0);

  // The credit counts the ring's samples that are neither held nor asked for. A push frees 8,
  // which always covers the next word, so the request needs no sum.
  assign read_request = read_active && read_parked && (readout_freed || (credit >= 6'd6));
  assign read_row_end = read_column + 10'd6 >= width;
  assign return_last = return_column + 10'd6 >= width;
  assign return_samples = return_last ? 3'(width - return_column) : 3'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_rd_valid <= 1'b0;
      park_rd_done <= 1'b0;
      credit <= 6'(GEAR);
      read_word <= 7'd0;
      read_column <= 10'd0;
      return_column <= 10'd0;
    end else begin
      park_rd_valid <= read_request;
      park_rd_done <= park_rd_data_valid && return_last;
      credit <= credit + (readout_freed ? 6'd8 : 6'd0) - (read_request ? 6'd6 : 6'd0)
                + (return_valid ? 6'd6 - {3'd0, return_count} : 6'd0);
      if (stripe_start) begin
        read_word <= 7'd0;
        read_column <= 10'd0;
        return_column <= 10'd0;
      end else begin
        if (read_request) begin
          read_word <= read_row_end ? 7'd0 : read_word + 7'd1;
          read_column <= read_row_end ? 10'd0 : read_column + 10'd6;
        end
        if (park_rd_data_valid) begin
          return_column <= return_last ? 10'd0 : return_column + 10'd6;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      readout_row <= 12'd0;
      readout_macro <= 10'd1;
      readout_freed <= 1'b0;
    end else begin
      readout_freed <= gear_push;
      if (stripe_start) begin
        read_active <= 1'b1;
        readout_row <= 12'd0;
        readout_macro <= 10'd1;
      end else if (read_request && read_row_end) begin
        readout_row <= readout_row + 12'd1;
        readout_macro <= {readout_macro[8:0], readout_macro[9]};
        if (readout_row == last_parked_row) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    park_rd_row <= readout_row;
    park_rd_macro <= readout_macro;
    park_rd_word <= read_word;
  end

  // Parked words cross from the line buffer on the west edge to the gearbox by the east pins
  // through two registers, since one cycle is too short for the width of the die. Only the
  // second stands in the gearbox's region. The line buffer's release still follows the returned
  // words themselves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      gear_load <= 1'b0;
    end else begin
      return_valid <= park_rd_data_valid;
      gear_load <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (park_rd_data_valid) begin
      return_data <= park_rd_data;
      return_count <= return_samples;
    end
    if (return_valid) begin
      gear_data <= return_data;
      gear_samples <= return_count;
    end
  end

  // A word of 2, 4 or 6 samples fills 1, 2 or 3 slots.
  logic [1:0] gear_pieces;

  assign gear_pieces = gear_samples[2:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gear_used <= 6'd0;
      gear_write <= GEAR_SLOTS'(1);
      gear_beat <= GEAR_BEATS'(1);
    end else begin
      gear_used <= gear_kept + (gear_load ? {3'd0, gear_samples} : 6'd0);
      if (stripe_start) begin
        gear_write <= GEAR_SLOTS'(1);
        gear_beat <= GEAR_BEATS'(1);
      end else begin
        if (gear_load) begin
          case (gear_pieces)
            2'd1:    gear_write <= {gear_write[GEAR_SLOTS-2:0], gear_write[GEAR_SLOTS-1]};
            2'd2:    gear_write <= {gear_write[GEAR_SLOTS-3:0], gear_write[GEAR_SLOTS-1:GEAR_SLOTS-2]};
            default: gear_write <= {gear_write[GEAR_SLOTS-4:0], gear_write[GEAR_SLOTS-1:GEAR_SLOTS-3]};
          endcase
        end
        if (gear_push) begin
          gear_beat <= {gear_beat[GEAR_BEATS-2:0], gear_beat[GEAR_BEATS-1]};
        end
      end
    end
  end

  // Slot s takes piece j of the word when the write slot is s - j.
  for (genvar slot = 0; slot < GEAR_SLOTS; slot++) begin : g_gear
    always_ff @(posedge clk) begin
      if (gear_load) begin
        if (gear_write[slot]) begin
          gear[slot] <= gear_data[19:0];
        end else if (gear_write[(slot + GEAR_SLOTS - 1) % GEAR_SLOTS] && gear_pieces >= 2'd2) begin
          gear[slot] <= gear_data[39:20];
        end else if (gear_write[(slot + GEAR_SLOTS - 2) % GEAR_SLOTS] && gear_pieces == 2'd3) begin
          gear[slot] <= gear_data[59:40];
        end
      end
    end
  end

  // output register with a skid entry, so m_axis_pix_tready only reaches these flops
  logic [79:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic        skid_end;
  logic        output_end;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_enable) begin
      m_axis_pix_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!m_axis_pix_tvalid || m_axis_pix_tready) begin
      m_axis_pix_tvalid <= skid_valid || beat_push;
      skid_valid <= 1'b0;
    end else if (beat_push) begin
      skid_valid <= 1'b1;
    end
  end

  // The width behind beat_last follows the cfg domain until a stripe starts, so tlast takes it
  // only with a beat. Otherwise tlast would be unknown after a reset while the registers are.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_pix_tuser <= 1'b0;
      m_axis_pix_tlast <= 1'b0;
    end else if (!m_axis_pix_tvalid || m_axis_pix_tready) begin
      m_axis_pix_tuser <= skid_valid ? skid_user : beat_user;
      m_axis_pix_tlast <= skid_valid ? skid_last : beat_push && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axis_pix_tvalid || m_axis_pix_tready) begin
      m_axis_pix_tdata <= skid_valid ? skid_data : beat_data;
      output_end <= skid_valid ? skid_end : beat_end;
    end
  end

  // The skid entry copies every beat while it is empty, so only its valid flag waits on tready.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= beat_data;
      skid_user <= beat_user;
      skid_last <= beat_last;
      skid_end <= beat_end;
    end
  end

  // Not registered, so BUSY falls at the edge that accepts the last beat. It only reaches a
  // few flops in the fetch, which take port_enable there themselves, so that the reset pin's
  // way to them does not pass the output pins.
  assign stripe_done = m_axis_pix_tvalid && m_axis_pix_tready && output_end;

  // buffer limits
  // The checks start with the first reset, because the state they read starts unknown. The
  // start value is for simulation only, and synthesis drops the flop since nothing else reads it.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(drain_in[0] && !head_free[0] && tail_valid[0]) && !(drain_in[1] && !head_free[1] && tail_valid[1]))
        else $error("drain buffer overflow");
      assert (!(drain_in[0] && (!head_free[0] || tail_valid[0]) && norm_drain_count > 4'(TAIL))
              && !(drain_in[1] && (!head_free[1] || tail_valid[1]) && norm_drain_count > 4'(TAIL)))
        else $error("wide drain while the head is busy");
      assert (!(gear_push && fifo_rows_used == 5'(FIFO_ROWS) && !fifo_read))
        else $error("output FIFO overflow");
      assert (gear_used <= 6'(GEAR) && credit <= 6'(GEAR))
        else $error("readout gearbox overflow");
      assert (!(drain_write[0] && flush_write[0]) && !(drain_write[1] && flush_write[1]))
        else $error("flush and drain park on one port together");
      assert (room <= 8'(FIFO_SAMPLES))
        else $error("credit count out of range");
    end
  end

endmodule
