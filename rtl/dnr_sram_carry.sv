// One carried-row store macro, three 34-bit sums a word.
module dnr_sram_carry (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [101:0] write_data,
  output logic [101:0] read_data
);

  logic [127:0] macro_read;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({26'd0, write_data}),
    .rd_out  (macro_read)
  );

  assign read_data = macro_read[101:0];

endmodule
