// Lane combine (first version: ports only).
module dnr_lane_combine #(
  parameter int LANES = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // stripe control
  input  logic                              stripe_start,
  input  logic [9:0]                        stripe_width,

  // issued batches
  input  logic                              batch_issue,
  input  logic [11:0]                       batch_r0,
  input  logic [6:0]                        batch_index,
  input  logic                              batch_last,
  input  logic [2:0]                        batch_windows,

  // lane outputs
  input  logic [LANES-1:0]                  lane_out_valid,
  input  logic [LANES-1:0]                  lane_out_first,
  input  logic [LANES-1:0][151:0]           lane_out_wx,
  input  logic [LANES-1:0][6:0]             lane_out_weight,

  // fill from the carried-row store, batch column order
  output logic                              fill_take,
  output logic [2:0]                        fill_row,
  output logic [11:0]                       fill_r0,
  output logic [6:0]                        fill_index,
  input  logic [(2*LANES+6)*34-1:0]         fill_sums,

  // tile update, slot order, registered
  output logic                              upd_valid,
  output logic [2:0]                        upd_row,
  output logic [7:0]                        upd_row_select,
  output logic [15:0]                       upd_first,
  output logic [15:0][33:0]                 upd_fill,
  output logic [15:0][33:0]                 upd_contrib,
  output logic [3:0]                        upd_base,
  output logic [11:0]                       upd_r0,
  output logic [6:0]                        upd_index,
  output logic [9:0]                        upd_col,
  output logic [3:0]                        upd_count,

  output logic [7:0]                        core_max_latency
);

  assign fill_take = 1'b0;
  assign fill_row = '0;
  assign fill_r0 = '0;
  assign fill_index = '0;
  assign upd_valid = 1'b0;
  assign upd_row = '0;
  assign upd_row_select = '0;
  assign upd_first = '0;
  assign upd_fill = '0;
  assign upd_contrib = '0;
  assign upd_base = '0;
  assign upd_r0 = '0;
  assign upd_index = '0;
  assign upd_col = '0;
  assign upd_count = '0;
  assign core_max_latency = '0;

endmodule
