// One line-buffer row: a 128x64 register-file macro with its read data registered.
module dnr_sram_lb (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_word,
  output logic [59:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_word,
  input  logic [59:0] write_data
);

  logic [63:0] macro_data;
  logic        read_pending;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_word),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_word),
    .wdata_in  ({4'b0000, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  // The macro's clock-to-output takes a third of the cycle, so its data goes straight into
  // a register and reaches the requester two cycles after the request.
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data[59:0];
    end
  end

endmodule
