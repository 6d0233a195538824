// Four-state check that every control output is known once a reset has acted
module dnr_xcheck_tb;

  // +reset=cfg, both or core_after_cfg. A core reset alone is defined only once the cfg side has
  // been reset since power-up, so core_after_cfg resets the cfg side first and leaves the core
  // unknown until its own reset. A core reset alone with the cfg side never reset is outside the
  // interface.
  string which = "both";

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 1;
  logic cfg_rst_n = 1;
  logic s_axis_pix_tready;
  logic s_axis_qp_tready;
  logic [79:0] m_axis_pix_tdata;
  logic m_axis_pix_tvalid;
  logic m_axis_pix_tuser;
  logic m_axis_pix_tlast;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic irq;
  logic [15:0] scan_out;
  int misses = 0;
  int core_edges = 0;
  int cfg_edges = 0;
  bit core_checked = 0;
  bit cfg_checked = 0;

  dnr dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_pix_tdata(80'b0),
    .s_axis_pix_tvalid(1'b0),
    .s_axis_pix_tuser(1'b0),
    .s_axis_pix_tlast(1'b0),
    .s_axis_pix_tready(s_axis_pix_tready),
    .s_axis_qp_tdata(8'b0),
    .s_axis_qp_tvalid(1'b0),
    .s_axis_qp_tuser(1'b0),
    .s_axis_qp_tlast(1'b0),
    .s_axis_qp_tready(s_axis_qp_tready),
    .m_axis_pix_tdata(m_axis_pix_tdata),
    .m_axis_pix_tvalid(m_axis_pix_tvalid),
    .m_axis_pix_tuser(m_axis_pix_tuser),
    .m_axis_pix_tlast(m_axis_pix_tlast),
    .m_axis_pix_tready(1'b1),
    .s_axil_awaddr(12'b0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'b0),
    .s_axil_wstrb(4'b0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(12'b0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // 709.2 ps and twice that, rising edges aligned
  always #0.3546ns core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  // edges counted from the first one that samples the reset low, which is edge 1
  always @(posedge core_clk) if (!core_rst_n || core_edges != 0) core_edges <= core_edges + 1;
  always @(posedge cfg_clk) if (!cfg_rst_n || cfg_edges != 0) cfg_edges <= cfg_edges + 1;

  function automatic void miss(string name, string domain);
    misses++;
    if (misses <= 20)
      $display("XCHECK MISS: %s unknown at %s edge %0d of the %s reset", name, domain,
               domain == "core" ? core_edges + 1 : cfg_edges + 1, which);
  endfunction

  // outputs are judged from the fourth edge that samples the reset low, when it has surely acted
  always @(posedge core_clk) begin
    if (core_checked) begin
      if ($isunknown(s_axis_pix_tready)) miss("s_axis_pix_tready", "core");
      if ($isunknown(s_axis_qp_tready)) miss("s_axis_qp_tready", "core");
      if ($isunknown(m_axis_pix_tvalid)) miss("m_axis_pix_tvalid", "core");
      if ($isunknown(m_axis_pix_tuser)) miss("m_axis_pix_tuser", "core");
      if ($isunknown(m_axis_pix_tlast)) miss("m_axis_pix_tlast", "core");
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_checked) begin
      if ($isunknown(s_axil_awready)) miss("s_axil_awready", "cfg");
      if ($isunknown(s_axil_wready)) miss("s_axil_wready", "cfg");
      if ($isunknown(s_axil_arready)) miss("s_axil_arready", "cfg");
      if ($isunknown(s_axil_bvalid)) miss("s_axil_bvalid", "cfg");
      if ($isunknown(s_axil_bresp)) miss("s_axil_bresp", "cfg");
      if ($isunknown(s_axil_rvalid)) miss("s_axil_rvalid", "cfg");
      if ($isunknown(s_axil_rresp)) miss("s_axil_rresp", "cfg");
      if ($isunknown(irq)) miss("irq", "cfg");
    end
  end

  // Each reset lasts its minimum of 4 cycles of its own clock. Its domain's outputs are judged
  // from the fourth edge that samples it low to the end of the run.
  task automatic reset_core_alone();
    core_rst_n = 0;
    fork
      begin
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        core_checked = 1;
      end
    join
  endtask

  task automatic reset_cfg_alone();
    cfg_rst_n = 0;
    fork
      begin
        repeat (4) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1;
      end
      begin
        repeat (3) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_checked = 1;
      end
    join
  endtask

  initial begin
    void'($value$plusargs("reset=%s", which));

    // a few cycles of X before the first reset
    repeat (6) @(negedge core_clk);
    @(negedge cfg_clk);
    case (which)
      "cfg": reset_cfg_alone();
      "both":
        fork
          reset_core_alone();
          reset_cfg_alone();
        join
      "core_after_cfg": begin
        reset_cfg_alone();
        if ($isunknown({s_axis_pix_tready, s_axis_qp_tready, m_axis_pix_tvalid, m_axis_pix_tuser, m_axis_pix_tlast}))
          $display("XCHECK NOTE: core outputs unknown when the core reset starts");
        reset_core_alone();
      end
      default: begin
        $error("XCHECK FAIL: no reset case named %s", which);
        $finish;
      end
    endcase

    repeat (200) @(posedge core_clk);
    if (misses != 0) $error("XCHECK FAIL: %0d unknown control outputs after the %s reset", misses, which);
    else $display("XCHECK PASS: every control output known after the %s reset", which);
    $finish;
  end

endmodule
