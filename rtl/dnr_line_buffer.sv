// Pixel input and the ten-row line buffer. Accepted beats pass a two-entry FIFO and are
// unpacked into 6-sample words, which are written in order into macro R mod 10 for stripe row R,
// once the fetch has released row R - 10 and the readout has taken the same word of that row.
// The fetch reads any macro through its own port, the normalizer parks every output row in its
// row's macro and reads the rows back in raster order, in cycles in which the fetch leaves the
// macro alone.
module dnr_line_buffer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_enable,

  // pixel input
  input  logic [79:0]            s_axis_pix_tdata,
  input  logic                   s_axis_pix_tvalid,
  input  logic                   s_axis_pix_tuser,
  input  logic                   s_axis_pix_tlast,
  output logic                   s_axis_pix_tready,

  // stripe control
  input  logic                   start_enable,
  input  logic                   stripe_busy,
  input  logic [9:0]             pending_width,
  input  logic [11:0]            pending_height,
  input  logic [9:0]             stripe_width,
  output logic                   first_beat,
  output logic                   pix_error,

  // fetch port and row progress
  input  logic [9:0]             fetch_read_enable,
  input  logic [10*7-1:0]        fetch_read_word,
  output logic [10*60-1:0]       fetch_read_data,
  input  logic [11:0]            fetch_released_rows,
  output logic [11:0]            written_rows,
  output logic [6:0]             written_words,

  // parking, even rows on port 0 and odd rows on port 1, and readout
  input  logic [1:0]             park_wr_valid,
  input  logic [2*12-1:0]        park_wr_row,
  input  logic [2*10-1:0]        park_wr_macro,
  input  logic [2*7-1:0]         park_wr_word,
  input  logic [2*60-1:0]        park_wr_data,
  input  logic                   park_rd_valid,
  input  logic [11:0]            park_rd_row,
  input  logic [9:0]             park_rd_macro,
  input  logic [6:0]             park_rd_word,
  input  logic [2*12-1:0]        park_next_row,
  output logic [59:0]            park_rd_data,
  output logic                   park_rd_data_valid,
  input  logic                   park_rd_done
);

  localparam int MACROS = 10;

  typedef enum logic [1:0] {
    INPUT_IDLE,
    INPUT_RUN,
    INPUT_FINISH
  } input_state_t;

  // accept side, counting down the beats of the row and the rows of the stripe
  input_state_t input_state;
  logic [6:0]   row_beats_left;
  logic [11:0]  rows_left;
  logic [1:0]   fifo_count;
  logic         accept;
  logic         accept_row_end;
  logic         accept_stripe_end;
  logic         push;
  logic [6:0]   first_row_beats;

  assign accept = s_axis_pix_tvalid && s_axis_pix_tready;
  assign first_beat = accept && s_axis_pix_tuser && input_state == INPUT_IDLE;
  assign push = accept && (input_state == INPUT_RUN || s_axis_pix_tuser);
  assign first_row_beats = pending_width[9:3];

  always_comb begin
    if (input_state == INPUT_IDLE) begin
      accept_row_end = first_row_beats == 7'd1;
      accept_stripe_end = 1'b0;
    end else begin
      accept_row_end = row_beats_left == 7'd1;
      accept_stripe_end = accept_row_end && rows_left == 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_state <= INPUT_IDLE;
      row_beats_left <= '0;
      rows_left <= '0;
      pix_error <= 1'b0;
    end else begin
      pix_error <= 1'b0;

      case (input_state)
        INPUT_IDLE: begin
          if (accept && s_axis_pix_tuser) begin
            input_state <= INPUT_RUN;
            row_beats_left <= accept_row_end ? first_row_beats : first_row_beats - 7'd1;
            rows_left <= accept_row_end ? pending_height - 12'd1 : pending_height;
            pix_error <= s_axis_pix_tlast != accept_row_end;
          end else if (accept) begin
            pix_error <= 1'b1;
          end
        end

        INPUT_RUN: begin
          if (accept) begin
            row_beats_left <= accept_row_end ? stripe_width[9:3] : row_beats_left - 7'd1;
            rows_left <= rows_left - {11'd0, accept_row_end};
            pix_error <= s_axis_pix_tuser || s_axis_pix_tlast != accept_row_end;
            if (accept_stripe_end) begin
              input_state <= INPUT_FINISH;
            end
          end
        end

        default: begin
          if (!stripe_busy) begin
            input_state <= INPUT_IDLE;
          end
        end
      endcase
    end
  end

  // The ready is a register. Accepted beats reach the FIFO a cycle late through a plain input
  // register, so the ready counts the beat in flight as well.
  logic         pop;
  logic [1:0]   fifo_count_next;
  logic [79:0]  input_data;
  logic         input_push;

  assign fifo_count_next = fifo_count + {1'b0, input_push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    input_data <= s_axis_pix_tdata;
  end

  // The ready for either outcome of this cycle's handshake is worked out from registers, and
  // the handshake only picks one at the end, to keep the input pins' paths short. port_enable
  // comes from the reset pin and meets the ready last for the same reason.
  logic ready_idle;
  logic ready_room;
  logic ready_room_after_push;
  logic ready_hold;
  logic ready_taken;

  logic ready_drop;

  // A beat that waits at the port keeps its tuser, so while idle a waiting beat without tuser
  // is taken and dropped in the next cycle, whatever ENABLE is.
  assign ready_idle = start_enable && !stripe_busy && fifo_count_next == 2'd0;
  assign ready_drop = !stripe_busy && s_axis_pix_tvalid && !s_axis_pix_tuser;
  assign ready_room = fifo_count_next < 2'd2;
  assign ready_room_after_push = fifo_count_next == 2'd0;

  always_comb begin
    case (input_state)
      INPUT_IDLE: begin
        ready_hold = ready_idle || ready_drop;
        ready_taken = s_axis_pix_tuser ? ready_room_after_push : ready_idle;
      end
      INPUT_RUN: begin
        ready_hold = ready_room;
        ready_taken = ready_room_after_push && !accept_stripe_end;
      end
      default: begin
        ready_hold = ready_idle;
        ready_taken = ready_idle;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_push <= 1'b0;
      s_axis_pix_tready <= 1'b0;
    end else begin
      input_push <= push;
      s_axis_pix_tready <= port_enable && (accept ? ready_taken : ready_hold);
    end
  end

  // beat FIFO
  logic [79:0] fifo_data [2];
  logic        fifo_read_index;
  logic        fifo_write_index;
  logic [79:0] head_beat;
  logic        head_valid;

  assign head_valid = fifo_count != 2'd0;
  assign head_beat = fifo_data[fifo_read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_read_index <= 1'b0;
      fifo_write_index <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      if (input_push) begin
        fifo_write_index <= !fifo_write_index;
      end
      if (pop) begin
        fifo_read_index <= !fifo_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_push) begin
      fifo_data[fifo_write_index] <= input_data;
    end
  end

  // The first beat reaches the FIFO's head two cycles after its handshake, so the unpacking
  // state clears a cycle after it, away from the input pins.
  logic stripe_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_begin <= 1'b0;
    end else begin
      stripe_begin <= first_beat;
    end
  end

  // unpacking into words
  logic [59:0]  left_data;
  logic [2:0]   left_count;
  logic         row_end_pending;
  logic [6:0]   head_beat_index;
  logic [11:0]  head_row;
  logic [6:0]   head_word;
  logic [9:0]   head_macro;
  logic [11:0]  released_row;
  logic [6:0]   released_words;
  logic         row_writable;
  logic         emit_left;
  logic         take_beat;
  logic         emit;
  logic [59:0]  emit_data;
  logic [59:0]  next_left_data;
  logic [2:0]   next_left_count;
  logic         head_row_end;
  logic         emit_row_done;

  assign emit_left = left_count == 3'd6 || row_end_pending;
  assign take_beat = !emit_left && head_valid;
  assign emit = (emit_left || take_beat) && row_writable;
  assign pop = take_beat && row_writable;
  assign head_row_end = head_beat_index == stripe_width[9:3] - 7'd1;
  assign emit_row_done = emit_left && row_end_pending;

  always_comb begin
    emit_data = left_data;
    next_left_data = left_data;
    next_left_count = 3'd0;
    if (emit_left) begin
      case (left_count)
        3'd2:    emit_data = {40'd0, left_data[19:0]};
        3'd4:    emit_data = {20'd0, left_data[39:0]};
        default: emit_data = left_data;
      endcase
    end else begin
      case (left_count)
        3'd0: begin
          emit_data = head_beat[59:0];
          next_left_data = {40'd0, head_beat[79:60]};
          next_left_count = 3'd2;
        end
        3'd2: begin
          emit_data = {head_beat[39:0], left_data[19:0]};
          next_left_data = {20'd0, head_beat[79:40]};
          next_left_count = 3'd4;
        end
        default: begin
          emit_data = {head_beat[19:0], left_data[39:0]};
          next_left_data = head_beat[79:20];
          next_left_count = 3'd6;
        end
      endcase
    end
  end

  // word ownership
  // Every row up to H-7 is parked, and rows from H-6 on are parked only after the last input
  // row, so an input word always waits for the readout of the word below it in its macro. The
  // input also waits until that row is parked to its end, because a parking write takes the
  // macro's write port and would drop an input write in the same cycle.
  logic [11:0] previous_row;
  logic        previous_parked;
  logic        word_read_out;

  assign previous_row = head_row - 12'd10;
  assign previous_parked = previous_row < (previous_row[0] ? park_next_row[23:12] : park_next_row[11:0]);
  assign word_read_out = previous_row < released_row || (previous_row == released_row && head_word < released_words);
  assign row_writable = head_row < 12'd10 || (previous_row < fetch_released_rows && previous_parked && word_read_out);

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_begin) begin
      left_data <= '0;
      left_count <= '0;
      row_end_pending <= 1'b0;
      head_beat_index <= '0;
      head_row <= '0;
      head_word <= '0;
      head_macro <= 10'd1;
    end else if (emit) begin
      head_word <= head_word + 7'd1;
      if (emit_left) begin
        left_count <= 3'd0;
        row_end_pending <= 1'b0;
      end else begin
        left_data <= next_left_data;
        left_count <= next_left_count;
        head_beat_index <= head_row_end ? 7'd0 : head_beat_index + 7'd1;
        row_end_pending <= head_row_end;
      end
      if (emit_row_done) begin
        head_row <= head_row + 12'd1;
        head_word <= '0;
        head_macro <= {head_macro[MACROS-2:0], head_macro[MACROS-1]};
      end
    end
  end

  // readout release
  // Rows are read out in order from row 0, so the release counts returned words, and
  // park_rd_done, a cycle after a row's last word, moves it to the next row.
  always_ff @(posedge clk) begin
    if (!rst_n || stripe_begin) begin
      released_row <= '0;
      released_words <= '0;
    end else if (park_rd_done) begin
      released_row <= released_row + 12'd1;
      released_words <= {6'd0, park_rd_data_valid};
    end else if (park_rd_data_valid) begin
      released_words <= released_words + 7'd1;
    end
  end

  // input write stage
  logic        write_valid;
  logic        write_row_done;
  logic [9:0]  write_macro;
  logic [6:0]  write_word;
  logic [59:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      write_row_done <= emit_row_done;
      write_macro <= head_macro;
      write_word <= head_word;
      write_data <= emit_data;
    end
  end

  // written progress
  always_ff @(posedge clk) begin
    if (!rst_n || stripe_begin) begin
      written_rows <= '0;
      written_words <= '0;
    end else if (write_valid) begin
      if (write_row_done) begin
        written_rows <= written_rows + 12'd1;
        written_words <= '0;
      end else begin
        written_words <= written_words + 7'd1;
      end
    end
  end

  // readout queue
  // Readout requests wait here until the fetch leaves their macro alone for a cycle. The fetch
  // reads a macro at most WORDS cycles in every 8, and the normalizer never has more than
  // 8 words in flight, so the queue never overflows.
  localparam int READOUT_QUEUE = 8;

  logic [9:0]  readout_macro [READOUT_QUEUE];
  logic [6:0]  readout_word [READOUT_QUEUE];
  logic [2:0]  readout_head;
  logic [2:0]  readout_tail;
  logic [3:0]  readout_count;
  logic        readout_serve;
  logic [9:0]  serve_macro;
  logic [6:0]  serve_word;

  assign serve_macro = readout_macro[readout_head];
  assign serve_word = readout_word[readout_head];
  assign readout_serve = readout_count != 4'd0 && (serve_macro & fetch_read_enable) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_head <= '0;
      readout_tail <= '0;
      readout_count <= '0;
    end else begin
      if (park_rd_valid) begin
        readout_tail <= readout_tail + 3'd1;
      end
      if (readout_serve) begin
        readout_head <= readout_head + 3'd1;
      end
      readout_count <= readout_count + {3'd0, park_rd_valid} - {3'd0, readout_serve};
    end
  end

  always_ff @(posedge clk) begin
    if (park_rd_valid) begin
      readout_macro[readout_tail] <= park_rd_macro;
      readout_word[readout_tail] <= park_rd_word;
    end
  end

  // A served word comes back two cycles later.
  logic [9:0]  park_read_select [2];
  logic [1:0]  park_read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_read_pending <= '0;
    end else begin
      park_read_pending <= {park_read_pending[0], readout_serve};
    end
  end

  always_ff @(posedge clk) begin
    park_read_select[1] <= park_read_select[0];
    park_read_select[0] <= readout_serve ? serve_macro : '0;
  end

  // macros
  // Even macros take parked words from port 0 and odd ones from port 1, since a row keeps its
  // parity in macro R mod 10.
  logic [59:0] macro_data [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int PORT = m % 2;

    logic       parking;
    logic       reading_out;
    logic       read_enable;
    logic [6:0] read_word;
    logic       write_enable;
    logic [6:0] write_address;
    logic [59:0] write_value;

    assign parking = park_wr_valid[PORT] && park_wr_macro[10*PORT + m];
    assign reading_out = readout_serve && serve_macro[m];
    assign read_enable = fetch_read_enable[m] || reading_out;
    assign read_word = reading_out ? serve_word : fetch_read_word[7*m +: 7];
    assign write_enable = parking || (write_valid && write_macro[m]);
    assign write_address = parking ? park_wr_word[7*PORT +: 7] : write_word;
    assign write_value = parking ? park_wr_data[60*PORT +: 60] : write_data;

    dnr_sram_lb u_row (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_word    (read_word),
      .read_data    (macro_data[m]),
      .write_enable (write_enable),
      .write_word   (write_address),
      .write_data   (write_value)
    );

    assign fetch_read_data[60*m +: 60] = macro_data[m];
  end

  // readout data
  always_comb begin
    park_rd_data = '0;
    for (int m = 0; m < MACROS; m++) begin
      park_rd_data = park_rd_data | (macro_data[m] & {60{park_read_select[1][m]}});
    end
  end

  assign park_rd_data_valid = park_read_pending[1];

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
      for (int port = 0; port < 2; port++) begin
        assert (!(park_wr_valid[port] && write_valid && (park_wr_macro[10*port +: 10] & write_macro) != '0))
          else $error("parking and input write one macro together");
        assert (!(park_wr_valid[port] && (park_wr_macro[10*port +: 10] != 10'(1 << (park_wr_row[12*port +: 12] % 12'd10))
                                          || park_wr_row[12*port] != 1'(port))))
          else $error("parking macro differs from its row");
      end
      assert (!(park_rd_valid && readout_count == 4'(READOUT_QUEUE) && !readout_serve))
        else $error("readout queue overflow");
      assert (!(park_rd_valid && park_rd_macro != 10'(1 << (park_rd_row % 12'd10))))
        else $error("readout macro differs from its row");
    end
  end

endmodule
