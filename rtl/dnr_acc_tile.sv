// Accumulation tile (first version: ports only).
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

  assign norm_drain_valid = 1'b0;
  assign norm_drain_row = 1'b0;
  assign norm_drain_r0 = '0;
  assign norm_drain_col = '0;
  assign norm_drain_count = '0;
  assign norm_drain_sums = '0;
  assign carry_drain_valid = 1'b0;
  assign carry_drain_row = '0;
  assign carry_drain_r0 = '0;
  assign carry_drain_index = '0;
  assign carry_drain_count = '0;
  assign carry_drain_sums = '0;

endmodule
