// Scan shift bench for the routed netlist of dnr
`timescale 1ns/1ps
module dnr_scan_tb;
  localparam int Chains = 16;
  localparam int MaxLength = 4096;
  localparam int CheckedBits = 256;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic scan_en = 1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  wire irq;
  wire m_axis_pix_tlast, m_axis_pix_tuser, m_axis_pix_tvalid;
  wire [79:0] m_axis_pix_tdata;
  wire s_axil_arready, s_axil_awready, s_axil_bvalid, s_axil_rvalid, s_axil_wready;
  wire [1:0] s_axil_bresp, s_axil_rresp;
  wire [31:0] s_axil_rdata;
  wire s_axis_pix_tready, s_axis_qp_tready;

  dnr dut (
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .core_clk(core_clk), .core_rst_n(core_rst_n),
    .irq(irq),
    .m_axis_pix_tdata(m_axis_pix_tdata), .m_axis_pix_tlast(m_axis_pix_tlast), .m_axis_pix_tready(1'b0),
    .m_axis_pix_tuser(m_axis_pix_tuser), .m_axis_pix_tvalid(m_axis_pix_tvalid),
    .s_axil_araddr(12'd0), .s_axil_arready(s_axil_arready), .s_axil_arvalid(1'b0),
    .s_axil_awaddr(12'd0), .s_axil_awready(s_axil_awready), .s_axil_awvalid(1'b0),
    .s_axil_bready(1'b0), .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid),
    .s_axil_rdata(s_axil_rdata), .s_axil_rready(1'b0), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid),
    .s_axil_wdata(32'd0), .s_axil_wready(s_axil_wready), .s_axil_wstrb(4'd0), .s_axil_wvalid(1'b0),
    .s_axis_pix_tdata(80'd0), .s_axis_pix_tlast(1'b0), .s_axis_pix_tready(s_axis_pix_tready),
    .s_axis_pix_tuser(1'b0), .s_axis_pix_tvalid(1'b0),
    .s_axis_qp_tdata(8'd0), .s_axis_qp_tlast(1'b0), .s_axis_qp_tready(s_axis_qp_tready),
    .s_axis_qp_tuser(1'b0), .s_axis_qp_tvalid(1'b0),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Shift clocks at 100 MHz, in phase
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  logic [31:0] chain_table [Chains];
  bit pattern [Chains][MaxLength + CheckedBits];
  int length [Chains];
  bit inverting [Chains];
  int errors [Chains];
  int first_error [Chains];

  initial begin
    string table_file;
    int cycles = 0;
    int failed = 0;
    int bit_index;

    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "SCAN FAIL: no +chains= table");
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < Chains; chain++) begin
      length[chain] = int'(chain_table[chain] >> 1);
      inverting[chain] = chain_table[chain][0];
      if (length[chain] < 1 || length[chain] > MaxLength) $fatal(1, "SCAN FAIL: chain %0d length %0d", chain, length[chain]);
      if (length[chain] + CheckedBits > cycles) cycles = length[chain] + CheckedBits;
      for (int index = 0; index < MaxLength + CheckedBits; index++) pattern[chain][index] = 1'($urandom);
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Bit k is at scan_in for rising edge k, so after edge k the last flop holds bit k - length + 1.
    for (int chain = 0; chain < Chains; chain++) scan_in[chain] = pattern[chain][0];
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        bit_index = edge_index - length[chain] + 1;
        if (bit_index >= 0 && bit_index < CheckedBits) begin
          if (scan_out[chain] !== (pattern[chain][bit_index] ^ inverting[chain])) begin
            if (errors[chain] == 0) first_error[chain] = bit_index;
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_index + 1];
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %2d length %4d inverting %0d: %0d bits out as shifted in", chain, length[chain], inverting[chain], CheckedBits);
      end else begin
        $display("chain %2d length %4d inverting %0d: FAIL, %0d of %0d bits wrong, first at bit %0d",
                 chain, length[chain], inverting[chain], errors[chain], CheckedBits, first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN PASS: %0d chains", Chains);
    else $display("SCAN FAIL: %0d of %0d chains", failed, Chains);
    $finish;
  end
endmodule
