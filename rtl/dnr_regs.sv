// AXI4-Lite register block (first version: ports only).
module dnr_regs (
  input  logic                cfg_clk,
  input  logic                cfg_rst_n,

  // AXI4-Lite slave
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  output logic [1:0]          s_axil_bresp,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  input  logic [11:0]         s_axil_araddr,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic                irq,

  // configuration to the core
  output logic                cfg_enable,
  output logic [9:0]          cfg_width,
  output logic [11:0]         cfg_height,
  output logic [64*16-1:0]    cfg_threshold,

  // events and levels from the core
  input  logic                core_stripe_toggle,
  input  logic                core_done_toggle,
  input  logic                core_error_toggle,
  input  logic                core_busy,
  input  logic [31:0]         core_stall_cycles,
  input  logic [7:0]          core_max_latency
);

  assign s_axil_awready = 1'b0;
  assign s_axil_wready = 1'b0;
  assign s_axil_bresp = 2'b00;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_arready = 1'b0;
  assign s_axil_rdata = '0;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rvalid = 1'b0;
  assign irq = 1'b0;
  assign cfg_enable = 1'b0;
  assign cfg_width = 10'd768;
  assign cfg_height = 12'd1080;
  assign cfg_threshold = '0;

endmodule
