// Behavioural model of the ASAP7 integrated clock gate ICGx1_ASAP7_75t_L.
module ICGx1_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // The latch and the AND use blocking, zero-delay logic, so that the gated edge fires in the
  // same step as CLK and its flops sample data launched by the previous edge.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
