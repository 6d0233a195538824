// QP map buffer. Block rows of the QP stream are kept in three row slots, used as a queue whose
// head is the top block row of the current pass; a row is freed after the last pass that uses
// it. For each batch the sequencer asks for, we read the three block columns that its windows
// touch in both block rows of the pass and return every window's highest QP.
module dnr_qp_buffer #(
  parameter int LANES = dnr_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_enable,

  // QP stream
  input  logic [7:0]           s_axis_qp_tdata,
  input  logic                 s_axis_qp_tvalid,
  input  logic                 s_axis_qp_tuser,
  input  logic                 s_axis_qp_tlast,
  output logic                 s_axis_qp_tready,

  // stripe control
  input  logic                 stripe_start,
  input  logic [9:0]           stripe_width,
  input  logic [11:0]          stripe_height,
  output logic                 qp_error,

  // batch requests from the sequencer
  input  logic                 qp_request_valid,
  output logic                 qp_request_ready,
  input  logic [11:0]          qp_request_r0,
  input  logic [9:0]           qp_request_column,
  input  logic                 qp_request_pass_end,
  input  logic                 qp_request_stripe_end,
  output logic                 qp_response_valid,
  output logic [6*LANES-1:0]   qp_response_qp
);

  localparam int SLOTS = 3;
  localparam int ROW_ENTRIES = 96;

  // input FIFO, QPs saturated on entry
  logic [7:0] fifo_data [2];
  logic [1:0] fifo_count;
  logic       fifo_read_index;
  logic       fifo_write_index;
  logic       push;
  logic       pop;
  logic [1:0] fifo_count_next;
  logic [5:0] head_qp;
  logic       head_user;
  logic       head_last;
  logic       head_valid;

  assign push = s_axis_qp_tvalid && s_axis_qp_tready;
  assign fifo_count_next = fifo_count + {1'b0, push} - {1'b0, pop};
  assign head_valid = fifo_count != 2'd0;
  assign {head_user, head_last, head_qp} = fifo_data[fifo_read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_read_index <= 1'b0;
      fifo_write_index <= 1'b0;
      s_axis_qp_tready <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      s_axis_qp_tready <= port_enable && fifo_count_next < 2'd2;
      if (push) begin
        fifo_write_index <= !fifo_write_index;
      end
      if (pop) begin
        fifo_read_index <= !fifo_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_write_index] <= {s_axis_qp_tuser, s_axis_qp_tlast,
                                      s_axis_qp_tdata > 8'd63 ? 6'd63 : s_axis_qp_tdata[5:0]};
    end
  end

  // row queue
  logic [5:0] entry [ROW_ENTRIES][SLOTS];
  logic [6:0] slot_length [SLOTS];
  logic       slot_complete [SLOTS];
  logic [1:0] queue_head;
  logic [1:0] queue_used;
  logic [1:0] queue_tail;
  logic       allocate;
  logic       free_head;
  logic [1:0] truncate_count;

  logic [2:0] tail_sum;

  assign tail_sum = {1'b0, queue_head} + {1'b0, queue_used};
  assign queue_tail = tail_sum >= 3'd3 ? 2'(tail_sum - 3'd3) : 2'(tail_sum);

  // open map, as written
  logic       map_open;
  logic       map_attached;
  logic [8:0] map_rows;
  logic [8:0] map_rows_done;
  logic       row_active;
  logic [1:0] row_slot;
  logic [6:0] row_length;

  // stripe being served
  logic       stripe_done_serving;
  logic       stripe_active;
  logic       stripe_has_map;
  logic [8:0] stripe_rows;
  logic       map_cut;
  logic [8:0] real_rows;
  logic [8:0] head_row;
  logic [6:0] width_blocks;

  assign width_blocks = stripe_width[9:3];

  // input head decisions
  logic input_hold;
  logic open_map;
  logic cut_map;
  logic write_qp;
  logic drop_qp;
  logic row_full;
  logic row_ends;
  logic map_ends;

  assign input_hold = stripe_start || !head_valid;
  assign open_map = !input_hold && !map_open && head_user && queue_used != 2'd3;
  assign cut_map = !input_hold && map_open && head_user && map_attached;
  assign drop_qp = !input_hold && !map_open && !head_user;
  assign write_qp = open_map ||
                    (!input_hold && map_open && !head_user && (row_active || queue_used != 2'd3));
  assign pop = write_qp || drop_qp;
  assign allocate = write_qp && !row_active;
  assign row_full = row_length == 7'(ROW_ENTRIES - 1);
  assign row_ends = write_qp && (head_last || row_full);
  assign map_ends = row_ends &&
                    (open_map ? stripe_active && !stripe_has_map && stripe_rows == 9'd1
                              : map_attached && map_rows_done + 9'd1 == map_rows);

  // attach at stripe start
  logic [8:0] stripe_rows_next;
  logic [8:0] map_rows_written;
  logic       attach_pending;

  assign stripe_rows_next = stripe_height[11:3];
  assign map_rows_written = map_rows_done + {8'd0, row_active};
  assign attach_pending = stripe_start && map_open && !map_attached;

  always_comb begin
    truncate_count = '0;
    if (attach_pending && map_rows_written > stripe_rows_next) begin
      truncate_count = 2'(map_rows_written - stripe_rows_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_open <= 1'b0;
      map_attached <= 1'b0;
      map_rows <= '0;
      map_rows_done <= '0;
      row_active <= 1'b0;
      row_slot <= '0;
      row_length <= '0;
      stripe_has_map <= 1'b0;
      map_cut <= 1'b0;
      real_rows <= '0;
      queue_head <= '0;
      queue_used <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_complete[s] <= 1'b0;
        slot_length[s] <= '0;
      end
    end else begin
      // queue pointers
      queue_used <= queue_used + {1'b0, allocate} - {1'b0, free_head} - truncate_count;
      if (free_head) begin
        queue_head <= queue_head == 2'd2 ? 2'd0 : queue_head + 2'd1;
      end

      // rows
      if (allocate) begin
        row_slot <= queue_tail;
        slot_complete[queue_tail] <= 1'b0;
      end
      if (write_qp) begin
        row_active <= !row_ends;
        row_length <= row_ends ? 7'd0 : (allocate ? 7'd1 : row_length + 7'd1);
      end
      if (row_ends) begin
        slot_complete[allocate ? queue_tail : row_slot] <= 1'b1;
        slot_length[allocate ? queue_tail : row_slot] <= allocate ? 7'd1 : row_length + 7'd1;
        map_rows_done <= map_rows_done + 9'd1;
      end

      // a map opens, attaching to a stripe that waits for one
      if (open_map) begin
        map_open <= !map_ends;
        map_rows_done <= row_ends ? 9'd1 : 9'd0;
        if (stripe_active && !stripe_has_map) begin
          map_attached <= 1'b1;
          map_rows <= stripe_rows;
          stripe_has_map <= 1'b1;
        end else begin
          map_attached <= 1'b0;
        end
      end else if (map_ends) begin
        map_open <= 1'b0;
      end

      // a map start in the middle of an attached map ends it short
      if (cut_map) begin
        map_open <= 1'b0;
        map_cut <= 1'b1;
        real_rows <= map_rows_written;
        if (row_active) begin
          row_active <= 1'b0;
          row_length <= '0;
          slot_complete[row_slot] <= 1'b1;
          slot_length[row_slot] <= row_length;
        end
      end

      // stripe start
      if (stripe_start) begin
        map_cut <= 1'b0;
        if (map_open && !map_attached) begin
          stripe_has_map <= 1'b1;
          map_attached <= 1'b1;
          map_rows <= stripe_rows_next;
          if (map_rows_done >= stripe_rows_next) begin
            map_open <= 1'b0;
            row_active <= 1'b0;
            row_length <= '0;
          end
        end else begin
          stripe_has_map <= 1'b0;
        end
      end

      if (stripe_done_serving) begin
        stripe_has_map <= 1'b0;
      end
    end
  end

  // The entry is written a cycle after the decision, which keeps the FIFO head off the wide
  // write decode. A row is read no earlier than two cycles after its last QP is decided.
  logic       store_valid;
  logic [6:0] store_index;
  logic [1:0] store_slot;
  logic [5:0] store_qp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= write_qp;
    end
  end

  always_ff @(posedge clk) begin
    if (write_qp) begin
      store_index <= allocate ? 7'd0 : row_length;
      store_slot <= allocate ? queue_tail : row_slot;
      store_qp <= head_qp;
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      entry[store_index][store_slot] <= store_qp;
    end
  end

  // errors
  logic input_error;
  logic truncate_error;
  logic read_error;

  assign input_error = drop_qp || cut_map || (row_ends && !head_last);
  assign truncate_error = attach_pending && map_rows_written > stripe_rows_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qp_error <= 1'b0;
    end else begin
      qp_error <= input_error || truncate_error || read_error;
    end
  end

  // request service
  logic       serving;
  logic [2:0] serve_step;
  logic       serve_stripe_end;
  logic       serve_advance;
  logic [6:0] serve_block;
  logic [9:0] serve_column;
  logic       bottom_offset;
  logic [1:0] top_slot;
  logic [1:0] bottom_slot;
  logic [8:0] bottom_row;
  logic       top_real;
  logic       bottom_real;
  logic       top_present;
  logic       bottom_present;
  logic       top_complete;
  logic       bottom_complete;

  // Slot indexes are 2 bits for three slots, so these selects are written out to keep every
  // tool from reading past the end of the slot arrays. The same holds for the entry reads below.
  always_comb begin
    top_complete = 1'b0;
    bottom_complete = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (top_slot == 2'(s)) begin
        top_complete = slot_complete[s];
      end
      if (bottom_slot == 2'(s)) begin
        bottom_complete = slot_complete[s];
      end
    end
  end

  assign bottom_offset = qp_request_r0[2:1] != 2'd0;
  assign bottom_row = head_row + {8'd0, bottom_offset};
  assign top_real = !map_cut || head_row < real_rows;
  assign bottom_real = !map_cut || bottom_row < real_rows;
  assign top_slot = queue_head;
  assign bottom_slot = bottom_offset ? (queue_head == 2'd2 ? 2'd0 : queue_head + 2'd1) : queue_head;
  assign top_present = !top_real || (queue_used != 2'd0 && top_complete);
  assign bottom_present = !bottom_real ||
                          ({1'b0, bottom_offset} < queue_used && bottom_complete);
  assign qp_request_ready = stripe_active && stripe_has_map && !serving && top_present && bottom_present;

  // The top block row of a pass sits at the queue head, since the rows above it were freed
  // when the pass before it ended.
  logic       serve_top_real;
  logic       serve_bottom_real;
  logic [1:0] serve_top_slot;
  logic [1:0] serve_bottom_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving <= 1'b0;
      serve_step <= '0;
      stripe_active <= 1'b0;
      stripe_rows <= '0;
      head_row <= '0;
    end else begin
      if (stripe_start) begin
        stripe_active <= 1'b1;
        stripe_rows <= stripe_rows_next;
        head_row <= '0;
      end

      if (qp_request_valid && qp_request_ready) begin
        serving <= 1'b1;
        serve_step <= '0;
      end else if (serving) begin
        serve_step <= serve_step + 3'd1;
        if (serve_step == 3'd3) begin
          serving <= 1'b0;
          if (serve_advance) begin
            head_row <= head_row + 9'd1;
          end
          if (serve_stripe_end) begin
            stripe_active <= 1'b0;
          end
        end
      end
    end
  end

  assign stripe_done_serving = serving && serve_step == 3'd3 && serve_stripe_end;
  assign free_head = serving && serve_step == 3'd3 && (serve_advance || serve_stripe_end) && serve_top_real;

  always_ff @(posedge clk) begin
    if (qp_request_valid && qp_request_ready) begin
      serve_column <= qp_request_column;
      serve_block <= qp_request_column[9:3];
      serve_stripe_end <= qp_request_stripe_end;
      serve_advance <= qp_request_pass_end && qp_request_r0[2:1] == 2'd3;
      serve_top_real <= top_real;
      serve_bottom_real <= bottom_real;
      serve_top_slot <= top_slot;
      serve_bottom_slot <= bottom_slot;
    end else if (serving) begin
      serve_block <= serve_block + 7'd1;
    end
  end

  // column reads, one block column a cycle, both block rows at once
  logic [5:0] top_column [3];
  logic [5:0] bottom_column [3];
  logic [5:0] top_value;
  logic [5:0] bottom_value;
  logic       top_short;
  logic       bottom_short;
  logic       block_used;
  logic [6:0] top_length;
  logic [6:0] bottom_length;
  logic [5:0] top_entry;
  logic [5:0] bottom_entry;

  always_comb begin
    top_length = '0;
    bottom_length = '0;
    top_entry = '0;
    bottom_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (serve_top_slot == 2'(s)) begin
        top_length = slot_length[s];
      end
      if (serve_bottom_slot == 2'(s)) begin
        bottom_length = slot_length[s];
      end
      for (int b = 0; b < ROW_ENTRIES; b++) begin
        if (serve_block == 7'(b) && serve_top_slot == 2'(s)) begin
          top_entry = entry[b][s];
        end
        if (serve_block == 7'(b) && serve_bottom_slot == 2'(s)) begin
          bottom_entry = entry[b][s];
        end
      end
    end
  end

  assign block_used = serve_block < width_blocks;
  assign top_short = !serve_top_real || serve_block >= top_length;
  assign bottom_short = !serve_bottom_real || serve_block >= bottom_length;
  assign top_value = top_short ? 6'd0 : top_entry;
  assign bottom_value = bottom_short ? 6'd0 : bottom_entry;
  assign read_error = serving && serve_step < 3'd3 && block_used && (top_short || bottom_short);

  // The read values are kept as they are, and both rows are compared in the last step with the
  // window's other column, so that the entry select and a compare never share a cycle.
  always_ff @(posedge clk) begin
    if (serving && serve_step < 3'd3) begin
      top_column[serve_step[1:0]] <= top_value;
      bottom_column[serve_step[1:0]] <= bottom_value;
    end
  end

  // block columns of each window, relative to the batch's first
  logic [1:0] window_left [LANES];
  logic [1:0] window_right [LANES];

  always_ff @(posedge clk) begin
    if (serving && serve_step == 3'd0) begin
      for (int l = 0; l < LANES; l++) begin
        logic [9:0] origin;
        origin = serve_column + 10'(2 * l);
        window_left[l] <= 2'(origin[9:3] - serve_column[9:3]);
        window_right[l] <= 2'((origin + 10'd7) >> 3) - 2'(serve_column[9:3]);
      end
    end
  end

  // window maxima
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qp_response_valid <= 1'b0;
    end else begin
      qp_response_valid <= serving && serve_step == 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (serving && serve_step == 3'd3) begin
      for (int l = 0; l < LANES; l++) begin
        logic [5:0] left_top;
        logic [5:0] left_bottom;
        logic [5:0] right_top;
        logic [5:0] right_bottom;
        logic [5:0] left_max;
        logic [5:0] right_max;
        left_top = '0;
        left_bottom = '0;
        right_top = '0;
        right_bottom = '0;
        for (int c = 0; c < 3; c++) begin
          if (window_left[l] == 2'(c)) begin
            left_top = top_column[c];
            left_bottom = bottom_column[c];
          end
          if (window_right[l] == 2'(c)) begin
            right_top = top_column[c];
            right_bottom = bottom_column[c];
          end
        end
        left_max = left_top > left_bottom ? left_top : left_bottom;
        right_max = right_top > right_bottom ? right_top : right_bottom;
        qp_response_qp[6*l +: 6] <= left_max > right_max ? left_max : right_max;
      end
    end
  end

endmodule
