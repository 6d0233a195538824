// Carried-row store (first version: ports only).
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

  assign store_ok = 1'b1;
  assign fill_sums = '0;
  assign flush_valid = 1'b0;
  assign flush_row = '0;
  assign flush_word = '0;
  assign flush_count = '0;
  assign flush_sums = '0;

endmodule
