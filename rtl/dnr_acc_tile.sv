// Accumulation tile: 8 rows of 16 slots of 34-bit partial sums, one read-modify-write of a row a cycle.
// The update from the combine is registered here first. Each slot then reads the selected row, or the
// fill where the batch starts a column, and adds its contribution in two fields (weight sum, weighted
// sum) without a carry between them. Every row sits behind its own clock gate, open only in its update
// cycle. The new sums of the columns that the batch completes are rotated back to column order and
// registered as the drain.
module dnr_acc_tile #(
  parameter int LANES = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // update from the lane combine
  input  logic                              upd_valid,
  input  logic [2:0]                        upd_row,
  input  logic [7:0]                        upd_row_select,
  input  logic [15:0]                       upd_first,
  input  logic [15:0][33:0]                 upd_fill,
  input  logic [15:0][33:0]                 upd_contrib,
  input  logic [3:0]                        upd_base,
  input  logic [11:0]                       upd_r0,
  input  logic [6:0]                        upd_index,
  input  logic [9:0]                        upd_col,
  input  logic [3:0]                        upd_count,

  // drains of tile rows 0 and 1
  output logic                              norm_drain_valid,
  output logic                              norm_drain_row,
  output logic [11:0]                       norm_drain_r0,
  output logic [9:0]                        norm_drain_col,
  output logic [3:0]                        norm_drain_count,
  output logic [(2*LANES+6)*34-1:0]         norm_drain_sums,

  // drains of tile rows 2 to 7
  output logic                              carry_drain_valid,
  output logic [2:0]                        carry_drain_row,
  output logic [11:0]                       carry_drain_r0,
  output logic [6:0]                        carry_drain_index,
  output logic [3:0]                        carry_drain_count,
  output logic [(2*LANES+6)*34-1:0]         carry_drain_sums
);

  localparam int SPAN = 2 * LANES + 6;
  localparam int SLOTS = 16;
  localparam int ROWS = 8;

  // update register
  // The row select is kept per slot and already folded with the first flags, so that each select
  // flop drives one slot and the fill enters the row read as a ninth input.
  logic [ROWS-1:0]                  row_select;
  logic [SLOTS-1:0][ROWS-1:0]       slot_select;
  logic [SLOTS-1:0]                 fill_select;
  logic [SLOTS-1:0][33:0]           fill;
  logic [SLOTS-1:0][33:0]           contrib;
  logic                             update_valid;
  logic [2:0]                       update_row;
  logic [2:0]                       update_base;
  logic [11:0]                      update_r0;
  logic [6:0]                       update_index;
  logic [9:0]                       update_col;
  logic [3:0]                       update_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      row_select <= '0;
      slot_select <= '0;
      fill_select <= '0;
    end else begin
      update_valid <= upd_valid;
      row_select <= upd_row_select;
      for (int s = 0; s < SLOTS; s++) begin
        slot_select[s] <= upd_row_select & {ROWS{~upd_first[s]}};
        fill_select[s] <= upd_valid & upd_first[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    fill <= upd_fill;
    contrib <= upd_contrib;
    update_row <= upd_row;
    update_base <= upd_base[3:1];
    update_r0 <= upd_r0;
    update_index <= upd_index;
    update_col <= upd_col;
    update_count <= upd_count;
  end

  // row clocks
  logic [ROWS-1:0] row_clk;

  for (genvar r = 0; r < ROWS; r++) begin : g_gate
    dnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_select[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[r])
    );
  end

  // row storage
  logic [SLOTS-1:0][33:0] row_value [ROWS];
  logic [SLOTS-1:0][33:0] sum_next;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [SLOTS-1:0][33:0] sums;

    always_ff @(posedge row_clk[r]) begin
      sums <= sum_next;
    end

    assign row_value[r] = sums;
  end

  // one-hot row read with the fill, then the add in two fields
  logic [SLOTS-1:0][33:0] sum_start;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sum_start[s] = fill[s] & {34{fill_select[s]}};
      for (int r = 0; r < ROWS; r++) begin
        sum_start[s] = sum_start[s] | (row_value[r][s] & {34{slot_select[s][r]}});
      end
      sum_next[s][33:23] = sum_start[s][33:23] + contrib[s][33:23];
      sum_next[s][22:0] = sum_start[s][22:0] + contrib[s][22:0];
    end
  end

  // drain, first in slot order, then rotated to column order a cycle later
  logic [SLOTS-1:0][33:0] slot_sums;
  logic                   slot_valid;
  logic [2:0]             slot_row;
  logic [2:0]             slot_base;
  logic [11:0]            slot_r0;
  logic [6:0]             slot_index;
  logic [9:0]             slot_col;
  logic [3:0]             slot_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_sums <= sum_next;
    slot_row <= update_row;
    slot_base <= update_base;
    slot_r0 <= update_r0;
    slot_index <= update_index;
    slot_col <= update_col;
    slot_count <= update_count;
  end

  logic [SPAN-1:0][33:0] drain_sums;
  logic                  drain_norm;
  logic                  drain_carry;
  logic [2:0]            drain_row;
  logic [11:0]           drain_r0;
  logic [6:0]            drain_index;
  logic [9:0]            drain_col;
  logic [3:0]            drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_norm <= 1'b0;
      drain_carry <= 1'b0;
    end else begin
      drain_norm <= slot_valid & (slot_row < 3'd2);
      drain_carry <= slot_valid & (slot_row >= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SPAN; i++) begin
      drain_sums[i] <= slot_sums[{3'(i / 2) + slot_base, 1'(i % 2)}];
    end
    drain_row <= slot_row;
    drain_r0 <= slot_r0;
    drain_index <= slot_index;
    drain_col <= slot_col;
    drain_count <= slot_count;
  end

  assign norm_drain_valid = drain_norm;
  assign norm_drain_row = drain_row[0];
  assign norm_drain_r0 = drain_r0;
  assign norm_drain_col = drain_col;
  assign norm_drain_count = drain_count;
  assign norm_drain_sums = drain_sums;

  assign carry_drain_valid = drain_carry;
  assign carry_drain_row = drain_row;
  assign carry_drain_r0 = drain_r0;
  assign carry_drain_index = drain_index;
  assign carry_drain_count = drain_count;
  assign carry_drain_sums = drain_sums;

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
      assert ($onehot0(upd_row_select))
        else $error("more than one tile row selected");
      assert (upd_valid == (upd_row_select != '0))
        else $error("row select without an update");
      assert (!(upd_valid && upd_row_select != 8'(1 << upd_row)))
        else $error("row select and row index differ");
      assert (!(upd_valid && upd_base[0]))
        else $error("odd batch base slot");
    end
  end

endmodule
