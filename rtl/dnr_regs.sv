// AXI4-Lite registers on cfg_clk: control, status, interrupt, counter readout and the
// shadow threshold table. Write address and data are latched first and applied a cycle
// later, and a read latches its address before the data is selected, so no bus input
// reaches a wide decoder in the cycle it arrives. Core events come in as toggles and are
// found by comparing each toggle with its copy from the cycle before.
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
  input  logic [7:0]          core_max_latency,
  input  logic [25:0]         core_survivors,
  input  logic [19:0]         core_flat_windows
);

  localparam logic [9:0] ADDR_CTRL         = 10'h000;
  localparam logic [9:0] ADDR_WIDTH        = 10'h001;
  localparam logic [9:0] ADDR_HEIGHT       = 10'h002;
  localparam logic [9:0] ADDR_STATUS       = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h005;
  localparam logic [9:0] ADDR_STALL_CYCLES = 10'h006;
  localparam logic [9:0] ADDR_MAX_LATENCY  = 10'h007;
  localparam logic [9:0] ADDR_STRIPE_COUNT = 10'h008;
  localparam logic [9:0] ADDR_AC_SURVIVORS = 10'h009;
  localparam logic [9:0] ADDR_FLAT_WINDOWS = 10'h00A;

  localparam logic [9:0]  WIDTH_RESET  = 10'd768;
  localparam logic [11:0] HEIGHT_RESET = 12'd1080;

  // reset pipeline
  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge cfg_clk) begin
    reset_stage1 <= cfg_rst_n;
    reset_stage2 <= reset_stage1;
  end

  logic in_reset;
  logic bus_enable;

  assign in_reset = !reset_stage2;

  // Handshake outputs drop on the first edge that samples the reset pin low, before the
  // pipelined reset reaches the rest of the block.
  assign bus_enable = cfg_rst_n && reset_stage1 && reset_stage2;

  // write channel
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [15:0] w_data;
  logic [1:0]  w_strb;
  logic        aw_accept;
  logic        w_accept;
  logic        write_fire;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;

  assign aw_accept = s_axil_awvalid && s_axil_awready;
  assign w_accept = s_axil_wvalid && s_axil_wready;
  assign write_fire = aw_full && w_full;
  assign aw_full_next = !write_fire && (aw_full || aw_accept);
  assign w_full_next = !write_fire && (w_full || w_accept);
  assign bvalid_next = write_fire || (s_axil_bvalid && !s_axil_bready);

  always_ff @(posedge cfg_clk) begin
    if (in_reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_accept) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (w_accept) begin
      w_data <= s_axil_wdata[15:0];
      w_strb <= s_axil_wstrb[1:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    s_axil_awready <= bus_enable && !aw_full_next && !bvalid_next;
    s_axil_wready <= bus_enable && !w_full_next && !bvalid_next;
    s_axil_bvalid <= bus_enable && bvalid_next;
  end

  assign s_axil_bresp = 2'b00;

  // write decode
  logic [15:0] write_mask;
  logic        write_table;
  logic [5:0]  write_entry;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      write_mask[8*i +: 8] = {8{w_strb[i]}};
    end
  end

  assign write_table = write_fire && (aw_word[9:6] == 4'h1);
  assign write_entry = aw_word[5:0];

  // event detection
  logic done_seen;
  logic error_seen;
  logic done_event;
  logic error_event;

  always_ff @(posedge cfg_clk) begin
    done_seen <= core_done_toggle;
    error_seen <= core_error_toggle;
  end

  // A reset also reloads the copies, and the edge after reset compares against a toggle
  // value taken during reset, so no event is seen for toggles that happened before.
  assign done_event = !in_reset && (core_done_toggle != done_seen);
  assign error_event = !in_reset && (core_error_toggle != error_seen);

  // control registers
  logic        ctrl_enable;
  logic [9:0]  width;
  logic [11:0] height;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [15:0] stripe_count;
  logic [1:0]  irq_clear;
  logic [1:0]  irq_set;

  assign irq_clear = write_fire && (aw_word == ADDR_IRQ_STATUS) ? (w_data[1:0] & write_mask[1:0]) : 2'b00;
  assign irq_set = {error_event, done_event};

  always_ff @(posedge cfg_clk) begin
    if (in_reset) begin
      ctrl_enable <= 1'b0;
      width <= WIDTH_RESET;
      height <= HEIGHT_RESET;
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      stripe_count <= 16'd0;
      irq <= 1'b0;
    end else begin
      if (write_fire && (aw_word == ADDR_CTRL) && w_strb[0]) begin
        ctrl_enable <= w_data[0];
      end
      if (write_fire && (aw_word == ADDR_WIDTH)) begin
        width <= (width & ~write_mask[9:0]) | (w_data[9:0] & write_mask[9:0]);
      end
      if (write_fire && (aw_word == ADDR_HEIGHT)) begin
        height <= (height & ~write_mask[11:0]) | (w_data[11:0] & write_mask[11:0]);
      end
      if (write_fire && (aw_word == ADDR_IRQ_ENABLE) && w_strb[0]) begin
        irq_enable <= w_data[1:0];
      end

      // a set in the same cycle as its clear wins
      irq_status <= (irq_status & ~irq_clear) | irq_set;

      if (done_event) begin
        stripe_count <= stripe_count + 16'd1;
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  assign cfg_enable = ctrl_enable;
  assign cfg_width = width;
  assign cfg_height = height;

  // shadow threshold table
  logic [15:0] threshold [64];

  always_ff @(posedge cfg_clk) begin
    for (int i = 0; i < 64; i++) begin
      if (in_reset) begin
        threshold[i] <= 16'd0;
      end else if (write_table && (write_entry == i[5:0])) begin
        threshold[i] <= (threshold[i] & ~write_mask[15:0]) | (w_data[15:0] & write_mask[15:0]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      cfg_threshold[16*i +: 16] = threshold[i];
    end
  end

  // read channel
  logic       ar_full;
  logic [9:0] ar_word;
  logic       ar_accept;
  logic       ar_full_next;
  logic       rvalid_next;

  assign ar_accept = s_axil_arvalid && s_axil_arready;
  assign ar_full_next = ar_accept;
  assign rvalid_next = ar_full || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge cfg_clk) begin
    if (in_reset) begin
      ar_full <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
    end
    if (ar_accept) begin
      ar_word <= s_axil_araddr[11:2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    s_axil_arready <= bus_enable && !ar_full_next && !rvalid_next;
    s_axil_rvalid <= bus_enable && rvalid_next;
  end

  assign s_axil_rresp = 2'b00;

  // read select
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (ar_word[9:6] == 4'h1) begin
      read_value[15:0] = threshold[ar_word[5:0]];
    end else begin
      case (ar_word)
        ADDR_CTRL:         read_value[0] = ctrl_enable;
        ADDR_WIDTH:        read_value[9:0] = width;
        ADDR_HEIGHT:       read_value[11:0] = height;
        ADDR_STATUS:       read_value[0] = core_busy;
        ADDR_IRQ_STATUS:   read_value[1:0] = irq_status;
        ADDR_IRQ_ENABLE:   read_value[1:0] = irq_enable;
        ADDR_STALL_CYCLES: read_value = core_stall_cycles;
        ADDR_MAX_LATENCY:  read_value[7:0] = core_max_latency;
        ADDR_STRIPE_COUNT: read_value[15:0] = stripe_count;
        ADDR_AC_SURVIVORS: read_value[25:0] = core_survivors;
        ADDR_FLAT_WINDOWS: read_value[19:0] = core_flat_windows;
        default:           read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (in_reset) begin
      s_axil_rdata <= 32'd0;
    end else if (ar_full) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
