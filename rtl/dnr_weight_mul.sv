// Weight multiply and lane output register
module dnr_weight_mul (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     in_valid,
  input  logic [2:0]                               in_index,
  input  logic [8*dnr_pkg::RECON_BITS-1:0]         in_data,
  input  logic                                     weight_take,
  input  logic [dnr_pkg::WEIGHT_BITS-1:0]          weight,
  output logic                                     out_valid,
  output logic                                     out_first,
  output logic [8*dnr_pkg::WX_BITS-1:0]            out_wx,
  output logic [dnr_pkg::WEIGHT_BITS-1:0]          out_weight
);

  localparam int RECON_BITS = dnr_pkg::RECON_BITS;
  localparam int WEIGHT_BITS = dnr_pkg::WEIGHT_BITS;
  localparam int WX_BITS = dnr_pkg::WX_BITS;

  logic first;

  assign first = in_index == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_valid && first;
    end
  end

  // The weight input moves on to the next window while this one is still passing (from row 3 in
  // back-to-back traffic), so it is taken in the cycle before row 0 arrives and held for the window.
  logic [WEIGHT_BITS-1:0] row_weight;

  always_ff @(posedge clk) begin
    if (weight_take) begin
      row_weight <= weight;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_weight <= row_weight;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      out_wx[WX_BITS*k +: WX_BITS] <= WX_BITS'($signed(in_data[RECON_BITS*k +: RECON_BITS]))
                                     * WX_BITS'($signed({1'b0, row_weight}));
    end
  end

endmodule
