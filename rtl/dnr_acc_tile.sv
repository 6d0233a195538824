// Accumulation tile: 8 rows of 16 slots of 34-bit partial sums, one read-modify-write of a row a cycle.
// The selected row is read, each slot takes the fill instead of its old value where the batch starts a
// column, and the two fields (weight sum, weighted sum) are added without a carry between them. Every
// row sits behind its own clock gate, open only in its update cycle. The new sums of the columns that
// the batch completes are rotated back to column order and registered as the drain.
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

  // row clocks
  logic [ROWS-1:0] row_clk;

  for (genvar r = 0; r < ROWS; r++) begin : g_gate
    dnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (upd_row_select[r]),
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

  // one-hot row read
  logic [SLOTS-1:0][33:0] sum_old;

  always_comb begin
    sum_old = '0;
    for (int r = 0; r < ROWS; r++) begin
      sum_old = sum_old | (row_value[r] & {(SLOTS*34){upd_row_select[r]}});
    end
  end

  // fill select and add, two fields
  logic [SLOTS-1:0][33:0] sum_start;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sum_start[s] = upd_first[s] ? upd_fill[s] : sum_old[s];
      sum_next[s][33:23] = sum_start[s][33:23] + upd_contrib[s][33:23];
      sum_next[s][22:0] = sum_start[s][22:0] + upd_contrib[s][22:0];
    end
  end

  // drain register, column order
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
      drain_norm <= upd_valid & (upd_row < 3'd2);
      drain_carry <= upd_valid & (upd_row >= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      for (int i = 0; i < SPAN; i++) begin
        drain_sums[i] <= sum_next[{3'(i / 2) + upd_base[3:1], 1'(i % 2)}];
      end
      drain_row <= upd_row;
      drain_r0 <= upd_r0;
      drain_index <= upd_index;
      drain_col <= upd_col;
      drain_count <= upd_count;
    end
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
  always_ff @(posedge clk) begin
    if (rst_n) begin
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
