// Unit testbench of dnr_regs.
`timescale 1ns / 1ps

module regs_tb;

  localparam int CTRL = 12'h000;
  localparam int WIDTH = 12'h004;
  localparam int HEIGHT = 12'h008;
  localparam int STATUS = 12'h00C;
  localparam int IRQ_STATUS = 12'h010;
  localparam int IRQ_ENABLE = 12'h014;
  localparam int STALL_CYCLES = 12'h018;
  localparam int MAX_LATENCY = 12'h01C;
  localparam int STRIPE_COUNT = 12'h020;
  localparam int THRESHOLD = 12'h100;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;

  initial begin
    #0.5;
    forever begin
      cfg_clk = 1'b1;
      #1;
      cfg_clk = 1'b0;
      #1;
    end
  end

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;
  logic        irq;
  logic        cfg_enable;
  logic [9:0]  cfg_width;
  logic [11:0] cfg_height;
  logic [1023:0] cfg_threshold;
  logic        stripe_toggle = 1'b0;
  logic        done_toggle = 1'b0;
  logic        error_toggle = 1'b0;
  logic        busy = 1'b0;
  logic [31:0] stall_cycles = '0;
  logic [7:0]  max_latency = '0;
  logic [25:0] survivors = '0;
  logic [19:0] flat_windows = '0;

  dnr_regs dut (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .s_axil_awaddr     (awaddr),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_bresp      (bresp),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_araddr     (araddr),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .irq               (irq),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_threshold     (cfg_threshold),
    .core_stripe_toggle(stripe_toggle),
    .core_done_toggle  (done_toggle),
    .core_error_toggle (error_toggle),
    .core_busy         (busy),
    .core_stall_cycles (stall_cycles),
    .core_max_latency  (max_latency),
    .core_survivors    (survivors),
    .core_flat_windows (flat_windows)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %h, expected %h at %0t", what, got, want, $time);
    end
  endtask

  function automatic logic [31:0] low16(input int value);
    return {16'd0, value[15:0]};
  endfunction

  // register model
  logic        model_enable;
  logic [9:0]  model_width;
  logic [11:0] model_height;
  logic [1:0]  model_irq_enable;
  logic [15:0] model_threshold [64];

  task automatic model_reset();
    model_enable = 1'b0;
    model_width = 10'd768;
    model_height = 12'd1080;
    model_irq_enable = 2'b00;
    for (int i = 0; i < 64; i++) model_threshold[i] = 16'd0;
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] strb);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strb[i] ? data[8*i +: 8] : old[8*i +: 8];
    end
    return result;
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [9:0] word = addr[11:2];
    if (word == 10'h000) model_enable = merge({31'd0, model_enable}, data, strb) & 1;
    else if (word == 10'h001) model_width = 10'(merge({22'd0, model_width}, data, strb));
    else if (word == 10'h002) model_height = 12'(merge({20'd0, model_height}, data, strb));
    else if (word == 10'h005) model_irq_enable = 2'(merge({30'd0, model_irq_enable}, data, strb));
    else if (word[9:6] == 4'h1) model_threshold[word[5:0]] = 16'(merge({16'd0, model_threshold[word[5:0]]}, data, strb));
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] addr, input logic [1:0] irq_status,
                                             input logic [15:0] count);
    logic [9:0] word = addr[11:2];
    if (word == 10'h000) return {31'd0, model_enable};
    if (word == 10'h001) return {22'd0, model_width};
    if (word == 10'h002) return {20'd0, model_height};
    if (word == 10'h003) return {31'd0, busy};
    if (word == 10'h004) return {30'd0, irq_status};
    if (word == 10'h005) return {30'd0, model_irq_enable};
    if (word == 10'h006) return stall_cycles;
    if (word == 10'h007) return {24'd0, max_latency};
    if (word == 10'h008) return {16'd0, count};
    if (word == 10'h009) return {6'd0, survivors};
    if (word == 10'h00A) return {12'd0, flat_windows};
    if (word[9:6] == 4'h1) return {16'd0, model_threshold[word[5:0]]};
    return 32'd0;
  endfunction

  // bus tasks; inputs change at the falling edge, where the registered readies are stable
  task automatic write_bus(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay);
    fork
      begin
        repeat (aw_delay) @(negedge cfg_clk);
        @(negedge cfg_clk);
        awaddr = addr;
        awvalid = 1'b1;
        do @(posedge cfg_clk); while (!awready);
        @(negedge cfg_clk);
        awvalid = 1'b0;
        awaddr = 12'hxxx;
      end
      begin
        repeat (w_delay) @(negedge cfg_clk);
        @(negedge cfg_clk);
        wdata = data;
        wstrb = strb;
        wvalid = 1'b1;
        do @(posedge cfg_clk); while (!wready);
        @(negedge cfg_clk);
        wvalid = 1'b0;
        wdata = 32'hxxxxxxxx;
      end
    join
    do @(posedge cfg_clk); while (!(bvalid && bready));
    check("bresp", 32'(bresp), 32'd0);
    @(negedge cfg_clk);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    write_bus(addr, data, strb, 0, 0);
    model_write(addr, data, strb);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge cfg_clk);
    araddr = addr;
    arvalid = 1'b1;
    do @(posedge cfg_clk); while (!arready);
    @(negedge cfg_clk);
    arvalid = 1'b0;
    araddr = 12'hxxx;
    do @(posedge cfg_clk); while (!(rvalid && rready));
    data = rdata;
    check("rresp", 32'(rresp), 32'd0);
    @(negedge cfg_clk);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    read(addr, data);
    check($sformatf("read %03h", addr), data, want);
  endtask

  // table blocks: entry first + i gets base + step * i
  task automatic write_block(input int first, input int count, input int base, input int step);
    for (int i = 0; i < count; i++) write(12'(THRESHOLD + 4 * (first + i)), low16(base + step * i));
  endtask

  task automatic read_block(input int first, input int count, input int base, input int step);
    for (int i = 0; i < count; i++) expect_read(12'(THRESHOLD + 4 * (first + i)), low16(base + step * i));
  endtask

  // core side events, changed just after a core edge as a core flop would
  task automatic core_toggle(ref logic signal, input int core_cycles_after);
    #(1.0 * core_cycles_after + 0.1);
    signal = !signal;
  endtask

  task automatic reset_cfg(input int cycles);
    @(posedge cfg_clk);
    #0.2 cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #0.2 cfg_rst_n = 1'b1;
    model_reset();
  endtask

  // monitors
  logic [2:0] pin_history = 3'b000;
  logic [31:0] held_rdata;
  logic held_rvalid = 1'b0;
  logic held_bvalid = 1'b0;

  always @(posedge cfg_clk) begin
    pin_history <= {pin_history[1:0], cfg_rst_n};
  end

  // Monitors sample at the rising edge, before the design's flops update.
  always @(posedge cfg_clk) begin
    if (pin_history != 3'b111) begin
      checks++;
      if (awready || wready || arready || bvalid || rvalid) begin
        errors++;
        $display("FAIL handshake output high during reset at %0t", $time);
      end
    end
    if (held_rvalid && pin_history == 3'b111) begin
      checks++;
      if (!rvalid || rdata !== held_rdata) begin
        errors++;
        $display("FAIL read response changed before it was taken at %0t", $time);
      end
    end
    if (held_bvalid && !bvalid && pin_history == 3'b111) begin
      errors++;
      $display("FAIL write response dropped before it was taken at %0t", $time);
    end
    held_rvalid = rvalid && !rready;
    held_rdata = rdata;
    held_bvalid = bvalid && !bready;
  end

  string step = "start";
  int seed = 1;

  initial begin
    logic [31:0] data;
    logic [31:0] data2;
    logic [15:0] stripes;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_reset();

    // reset values
    repeat (6) @(posedge cfg_clk);
    #0.2 cfg_rst_n = 1'b1;
    expect_read(CTRL, 32'd0);
    expect_read(WIDTH, 32'd768);
    expect_read(HEIGHT, 32'd1080);
    expect_read(STATUS, 32'd0);
    expect_read(IRQ_STATUS, 32'd0);
    expect_read(IRQ_ENABLE, 32'd0);
    expect_read(STALL_CYCLES, 32'd0);
    expect_read(MAX_LATENCY, 32'd0);
    expect_read(STRIPE_COUNT, 32'd0);
    for (int i = 0; i < 64; i++) expect_read(12'(THRESHOLD + 4 * i), 32'd0);
    check("cfg_width", 32'(cfg_width), 32'd768);
    check("cfg_height", 32'(cfg_height), 32'd1080);
    check("irq", 32'(irq), 32'd0);

    // read and write every register
    step = "read and write every register";
    write(CTRL, 32'hFFFF_FFFF);
    expect_read(CTRL, 32'd1);
    check("cfg_enable", 32'(cfg_enable), 32'd1);
    write(CTRL, 32'hFFFF_FFFE);
    expect_read(CTRL, 32'd0);
    write(WIDTH, 32'hFFFF_FFFF);
    expect_read(WIDTH, 32'h3FF);
    write(WIDTH, 32'h0000_0123);
    expect_read(WIDTH, 32'h123);
    check("cfg_width", 32'(cfg_width), 32'h123);
    write(HEIGHT, 32'hFFFF_FFFF);
    expect_read(HEIGHT, 32'hFFF);
    write(HEIGHT, 32'h0000_0A5B);
    expect_read(HEIGHT, 32'hA5B);
    check("cfg_height", 32'(cfg_height), 32'hA5B);
    write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, 32'd3);
    write(IRQ_ENABLE, 32'd0);
    expect_read(IRQ_ENABLE, 32'd0);

    // read-only registers ignore writes and follow the core levels
    step = "read-only registers";
    busy = 1'b1;
    stall_cycles = 32'hDEAD_BEEF;
    max_latency = 8'd43;
    write(STATUS, 32'h0);
    write(STALL_CYCLES, 32'h0);
    write(MAX_LATENCY, 32'h0);
    write(STRIPE_COUNT, 32'hFFFF);
    expect_read(STATUS, 32'd1);
    expect_read(STALL_CYCLES, 32'hDEAD_BEEF);
    expect_read(MAX_LATENCY, 32'd43);
    expect_read(STRIPE_COUNT, 32'd0);
    busy = 1'b0;
    expect_read(STATUS, 32'd0);

    // unmapped addresses
    step = "unmapped addresses";
    write(12'h02C, 32'hFFFF_FFFF);
    write(12'h0FC, 32'hFFFF_FFFF);
    write(12'h200, 32'hFFFF_FFFF);
    write(12'hFFC, 32'hFFFF_FFFF);
    expect_read(12'h02C, 32'd0);
    expect_read(12'h0FC, 32'd0);
    expect_read(12'h200, 32'd0);
    expect_read(12'hFFC, 32'd0);
    expect_read(CTRL, 32'd0);

    // threshold table and its output
    step = "threshold table and its output";
    for (int i = 0; i < 64; i++) write(12'(THRESHOLD + 4 * i), 32'hABC0_0000 | 32'(i * 1021 + 7));
    for (int i = 0; i < 64; i++) begin
      expect_read(12'(THRESHOLD + 4 * i), low16((i * 1021 + 7)));
      check($sformatf("cfg_threshold[%0d]", i), 32'(cfg_threshold[16 * i +: 16]), low16((i * 1021 + 7)));
    end

    // byte strobes
    step = "byte strobes";
    write(WIDTH, 32'h0000_03FF, 4'b0001);
    expect_read(WIDTH, 32'h1FF);
    write(WIDTH, 32'h0000_0000, 4'b0010);
    expect_read(WIDTH, 32'h0FF);
    write(WIDTH, 32'h0000_0000, 4'b1100);
    expect_read(WIDTH, 32'h0FF);
    write(HEIGHT, 32'h0000_0F00, 4'b0010);
    expect_read(HEIGHT, 32'hF5B);
    write(12'(THRESHOLD + 4 * 5), 32'h0000_1234, 4'b0001);
    expect_read(12'(THRESHOLD + 4 * 5), low16((5 * 1021 + 7) & 16'hFF00 | 16'h0034));
    write(12'(THRESHOLD + 4 * 5), 32'h0000_5600, 4'b0010);
    expect_read(12'(THRESHOLD + 4 * 5), 32'h5634);
    write(CTRL, 32'h0000_0001, 4'b1110);
    expect_read(CTRL, 32'd0);
    write(CTRL, 32'h0000_0001, 4'b0001);
    expect_read(CTRL, 32'd1);

    // events, W1C and irq
    step = "events, W1C and irq";
    core_toggle(done_toggle, 1);
    repeat (3) @(negedge cfg_clk);
    expect_read(IRQ_STATUS, 32'd1);
    expect_read(STRIPE_COUNT, 32'd1);
    check("irq masked", 32'(irq), 32'd0);
    write(IRQ_ENABLE, 32'd1);
    repeat (2) @(negedge cfg_clk);
    check("irq done", 32'(irq), 32'd1);
    write(IRQ_STATUS, 32'd2);
    expect_read(IRQ_STATUS, 32'd1);
    write(IRQ_STATUS, 32'd1, 4'b1110);
    expect_read(IRQ_STATUS, 32'd1);
    write(IRQ_STATUS, 32'd1);
    expect_read(IRQ_STATUS, 32'd0);
    repeat (2) @(negedge cfg_clk);
    check("irq cleared", 32'(irq), 32'd0);
    core_toggle(error_toggle, 0);
    repeat (3) @(negedge cfg_clk);
    expect_read(IRQ_STATUS, 32'd2);
    check("irq error masked", 32'(irq), 32'd0);
    write(IRQ_ENABLE, 32'd2);
    repeat (2) @(negedge cfg_clk);
    check("irq error", 32'(irq), 32'd1);
    write(IRQ_STATUS, 32'd3);
    expect_read(IRQ_STATUS, 32'd0);

    // toggles on each core phase, including the one between cfg edges
    step = "toggles on each core phase";
    for (int phase = 0; phase < 4; phase++) begin
      core_toggle(done_toggle, phase);
      repeat (3) @(negedge cfg_clk);
    end
    expect_read(STRIPE_COUNT, 32'd5);
    expect_read(IRQ_STATUS, 32'd1);
    for (int phase = 0; phase < 4; phase++) begin
      core_toggle(error_toggle, phase);
      repeat (3) @(negedge cfg_clk);
    end
    expect_read(IRQ_STATUS, 32'd3);
    write(IRQ_STATUS, 32'd3);

    // an event in the cycle before a W1C write is cleared, one on the write's own edge stays
    step = "an event in the cycle before";
    for (int offset = 0; offset < 2; offset++) begin
      fork
        write(IRQ_STATUS, 32'd1);
        begin
          @(negedge cfg_clk);
          core_toggle(done_toggle, offset);
        end
      join
      repeat (3) @(negedge cfg_clk);
      expect_read(STRIPE_COUNT, 32'(6 + offset));
      expect_read(IRQ_STATUS, 32'(offset));
    end
    write(IRQ_STATUS, 32'd1);
    expect_read(IRQ_STATUS, 32'd0);

    // address and data on separate cycles, both orders
    step = "address and data on separate";
    write_bus(WIDTH, 32'h0000_0155, 4'hF, 3, 0);
    model_write(WIDTH, 32'h155, 4'hF);
    expect_read(WIDTH, 32'h155);
    write_bus(HEIGHT, 32'h0000_0088, 4'hF, 0, 4);
    model_write(HEIGHT, 32'h088, 4'hF);
    expect_read(HEIGHT, 32'h088);

    // back-to-back writes and reads with bready and rready held low for a while
    step = "back-to-back writes";
    fork
      begin
        write_block(0, 8, 100, 1);
      end
      begin
        // response readies change away from the falling edge, where the tasks sample
        #0.3 bready = 1'b0;
        repeat (7) @(negedge cfg_clk);
        #0.3 bready = 1'b1;
      end
    join
    fork
      begin
        read_block(0, 8, 100, 1);
      end
      begin
        #0.3 rready = 1'b0;
        repeat (9) @(negedge cfg_clk);
        #0.3 rready = 1'b1;
      end
    join

    // a read accepted with the write to the same address returns the old value
    step = "a read accepted with the write";
    fork
      write(12'(THRESHOLD + 4 * 9), 32'h0000_7777);
      begin
        read(12'(THRESHOLD + 4 * 9), data);
        check("simultaneous read", data, low16((9 * 1021 + 7)));
      end
    join
    expect_read(12'(THRESHOLD + 4 * 9), 32'h7777);

    // simultaneous traffic on both channels
    step = "simultaneous traffic";
    fork
      write_block(20, 16, 0, 3);
      read_block(40, 16, 40 * 1021 + 7, 1021);
    join

    // random traffic against the model
    step = "random traffic";
    for (int i = 0; i < 300; i++) begin
      logic [11:0] addr;
      logic [31:0] value;
      int pick;
      pick = $urandom_range(0, 9);
      if (pick < 4) addr = 12'(THRESHOLD + 4 * $urandom_range(0, 63));
      else if (pick < 8) addr = 12'(4 * $urandom_range(0, 11));
      else addr = 12'($urandom_range(0, 4095) & 12'hFFC);
      if ($urandom_range(0, 1) == 0) begin
        logic [3:0] strb;
        strb = 4'($urandom);
        value = $urandom;
        if (addr == IRQ_STATUS) value = 32'd0;
        write_bus(addr, value, strb, $urandom_range(0, 2), $urandom_range(0, 2));
        model_write(addr, value, strb);
      end else begin
        stall_cycles = $urandom;
        max_latency = 8'($urandom);
        survivors = 26'($urandom);
        flat_windows = 20'($urandom);
        busy = 1'($urandom);
        read(addr, data);
        check($sformatf("random read %03h", addr), data, model_read(addr, 2'b00, 16'd7));
      end
    end

    // cfg reset in every cycle of a write and of a read
    step = "cfg reset in every cycle";
    for (int offset = 0; offset < 6; offset++) begin
      write(WIDTH, 32'h0000_0008);
      write(IRQ_ENABLE, 32'd3);
      fork
        begin
          @(negedge cfg_clk);
          awaddr = WIDTH;
          awvalid = 1'b1;
          wdata = 32'h0000_0010;
          wstrb = 4'hF;
          wvalid = 1'b1;
          arvalid = 1'b1;
          araddr = HEIGHT;
          bready = 1'b0;
          rready = 1'b0;
          while (cfg_rst_n) @(negedge cfg_clk);
          @(negedge cfg_clk);
          awvalid = 1'b0;
          wvalid = 1'b0;
          arvalid = 1'b0;
          bready = 1'b1;
          rready = 1'b1;
        end
        begin
          repeat (offset) @(posedge cfg_clk);
          reset_cfg(4);
        end
      join
      // an access in the first cycle after the reset pin is released
      @(negedge cfg_clk);
      fork
        write(CTRL, 32'd1);
        expect_read(WIDTH, 32'd768);
      join
      expect_read(CTRL, 32'd1);
      expect_read(IRQ_ENABLE, 32'd0);
      expect_read(IRQ_STATUS, 32'd0);
      expect_read(STRIPE_COUNT, 32'd0);
      expect_read(HEIGHT, 32'd1080);
      check("cfg_threshold after reset", 32'(|cfg_threshold), 32'd0);
      write(CTRL, 32'd0);
    end

    // toggles during and around a cfg reset: only those after release count
    step = "toggles during and around";
    for (int offset = 0; offset < 16; offset++) begin
      logic expected;
      @(posedge cfg_clk);
      #0.2 cfg_rst_n = 1'b0;
      fork
        begin
          repeat (4) @(posedge cfg_clk);
          #0.2 cfg_rst_n = 1'b1;
        end
        core_toggle(done_toggle, offset);
      join
      // The pin is sampled high on the fifth edge and the pipelined reset ends on the
      // seventh, so only toggles after the sixth edge (12 core cycles) are events.
      expected = offset >= 12;
      repeat (8) @(negedge cfg_clk);
      expect_read(STRIPE_COUNT, 32'(expected));
      expect_read(IRQ_STATUS, 32'(expected));
    end
    model_reset();

    // minimum-length reset with toggles already high
    step = "minimum-length reset";
    done_toggle = 1'b1;
    error_toggle = 1'b1;
    reset_cfg(4);
    repeat (4) @(negedge cfg_clk);
    expect_read(IRQ_STATUS, 32'd0);
    expect_read(STRIPE_COUNT, 32'd0);

    repeat (4) @(negedge cfg_clk);
    $display("regs_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL watchdog in step %s", step);
    $finish;
  end

endmodule
