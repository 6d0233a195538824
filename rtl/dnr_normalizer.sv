// Normalizer, output FIFO and output packing (first version: ports only).
module dnr_normalizer #(
  parameter int LANES = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // stripe control
  input  logic                          stripe_start,
  input  logic [9:0]                    stripe_width,
  input  logic [11:0]                   stripe_height,
  output logic                          stripe_done,

  // output FIFO credits
  output logic [7:0]                    norm_room,
  input  logic                          norm_reserve,
  input  logic [4:0]                    norm_reserve_count,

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
  output logic                          park_wr_valid,
  output logic [11:0]                   park_wr_row,
  output logic [6:0]                    park_wr_word,
  output logic [59:0]                   park_wr_data,
  output logic                          park_rd_valid,
  output logic [11:0]                   park_rd_row,
  output logic [6:0]                    park_rd_word,
  input  logic [59:0]                   park_rd_data,
  input  logic                          park_rd_data_valid,
  output logic                          park_rd_done,

  // output stream
  output logic [79:0]                   m_axis_pix_tdata,
  output logic                          m_axis_pix_tvalid,
  output logic                          m_axis_pix_tuser,
  output logic                          m_axis_pix_tlast,
  input  logic                          m_axis_pix_tready
);

  assign stripe_done = 1'b0;
  assign norm_room = 8'd0;
  assign flush_ready = 1'b0;
  assign park_wr_valid = 1'b0;
  assign park_wr_row = '0;
  assign park_wr_word = '0;
  assign park_wr_data = '0;
  assign park_rd_valid = 1'b0;
  assign park_rd_row = '0;
  assign park_rd_word = '0;
  assign park_rd_done = 1'b0;
  assign m_axis_pix_tdata = '0;
  assign m_axis_pix_tvalid = 1'b0;
  assign m_axis_pix_tuser = 1'b0;
  assign m_axis_pix_tlast = 1'b0;

endmodule
