// Rumonge-DNR top-level testbench
module dnr_tb;
  import dnr_tb_pkg::*;

  localparam int LANES = dnr_pkg::LANES;

  // image patterns
  localparam int PATTERN_NOISE = 0;
  localparam int PATTERN_NATURAL = 1;
  localparam int PATTERN_EXTREME = 2;
  localparam int PATTERN_FLAT = 3;

  // a core cycle with no accepted beat anywhere while work is pending
  localparam int STALL_LIMIT = 20000;

  // clocks and resets
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  real period_ns = 0.7092;

  // ports
  logic [79:0] s_axis_pix_tdata = 0;
  logic s_axis_pix_tvalid = 0;
  logic s_axis_pix_tuser = 0;
  logic s_axis_pix_tlast = 0;
  logic s_axis_pix_tready;
  logic [7:0] s_axis_qp_tdata = 0;
  logic s_axis_qp_tvalid = 0;
  logic s_axis_qp_tuser = 0;
  logic s_axis_qp_tlast = 0;
  logic s_axis_qp_tready;
  logic [79:0] m_axis_pix_tdata;
  logic m_axis_pix_tvalid;
  logic m_axis_pix_tuser;
  logic m_axis_pix_tlast;
  logic m_axis_pix_tready = 0;
  logic [11:0] s_axil_awaddr = 0;
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 0;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = 0;
  logic s_axil_arvalid = 0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 0;
  logic irq;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  dnr dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tuser(s_axis_pix_tuser),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .s_axis_pix_tready(s_axis_pix_tready),
    .s_axis_qp_tdata(s_axis_qp_tdata),
    .s_axis_qp_tvalid(s_axis_qp_tvalid),
    .s_axis_qp_tuser(s_axis_qp_tuser),
    .s_axis_qp_tlast(s_axis_qp_tlast),
    .s_axis_qp_tready(s_axis_qp_tready),
    .m_axis_pix_tdata(m_axis_pix_tdata),
    .m_axis_pix_tvalid(m_axis_pix_tvalid),
    .m_axis_pix_tuser(m_axis_pix_tuser),
    .m_axis_pix_tlast(m_axis_pix_tlast),
    .m_axis_pix_tready(m_axis_pix_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "dnr_tb_stalls.svh"

  // run settings
  string test_name = "workload";
  int seed = 1;
  bit verbose = 0;
  longint cycle_limit = 200000;
  longint test_start_cycle = 0;
  Random random;
  Random stream_random;

  // cfg_clk is core_clk divided by two with rising edges aligned
  initial begin
    realtime half_period;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns * 1ns / 2.0;
    forever begin
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(half_period);
      core_clk = 0;
      #(half_period);
    end
  end

  // cycle counts and reset history
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  logic [3:0] core_pins = 0;
  logic [3:0] cfg_pins = 0;
  bit checks_on = 0;
  longint core_reset_seen = -1;
  longint cfg_reset_seen = -1;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_pins <= {core_pins[2:0], core_rst_n};
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_pins <= {cfg_pins[2:0], cfg_rst_n};
  end

  // Ports that take transfers are low from the edge after the first one that samples the reset low
  // until the third edge that samples it high.
  function automatic bit core_ready_held();
    return !core_pins[0] || !core_pins[1] || !core_pins[2];
  endfunction

  function automatic bit cfg_ready_held();
    return !cfg_pins[0] || !cfg_pins[1] || !cfg_pins[2];
  endfunction

  // ---------------------------------------------------------------------------------------------------
  // Register log, AXI4-Lite master
  // ---------------------------------------------------------------------------------------------------

  Event register_log[$];
  Config registers;
  bit write_busy = 0;
  bit read_busy = 0;
  int bready_percent = 100;
  int rready_percent = 100;
  longint last_progress = 0;

  // A process that waits for an edge runs before the design's clocked blocks of that edge in Verilator,
  // and they see what it assigns, so every input that a task drives changes on a falling core_clk
  // edge. That also keeps a process from being resumed twice at an edge that both clocks share.
  task automatic settle();
    @(negedge core_clk);
  endtask

  // order 0 offers AW and W together, 1 AW a cycle ahead of W, 2 W a cycle ahead of AW
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            output bit completed, input int order = 0);
    Event entry;
    bit address_done;
    bit data_done;
    bit answered;

    settle();
    while (write_busy) @(posedge cfg_clk);
    write_busy = 1;
    settle();
    entry = new(0, address, data, strobes);
    register_log.push_back(entry);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_awvalid = order != 2;
    s_axil_wvalid = order != 1;
    address_done = 0;
    data_done = 0;
    answered = 0;
    completed = 0;

    while (!completed) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) break;
      if (s_axil_awvalid && s_axil_awready) address_done = 1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1;
      if (address_done && data_done && entry.handshake_cycle < 0) entry.handshake_cycle = core_cycle;
      if (s_axil_bvalid && entry.response_cycle < 0) begin
        entry.response_cycle = core_cycle;
        if (entry.handshake_cycle < 0)
          fail($sformatf("write 0x%03h: bvalid before its address and data were taken", address));
        else if (entry.response_cycle != entry.handshake_cycle + 4)
          fail($sformatf("write 0x%03h: bvalid seen %0d core cycles after the handshake, not 4", address,
                         entry.response_cycle - entry.handshake_cycle));
      end
      if (s_axil_bvalid && s_axil_bready) begin
        if (s_axil_bresp !== 2'b00) fail($sformatf("write 0x%03h: bresp %0d", address, s_axil_bresp));
        registers.write(address, data, strobes);
        completed = 1;
        last_progress = core_cycle;
      end
      settle();
      // the slave has captured address and data once taken, so the bus carries noise from then on
      if (address_done) begin
        s_axil_awvalid = 0;
        s_axil_awaddr = 12'(random.next());
      end
      if (data_done) begin
        s_axil_wvalid = 0;
        s_axil_wdata = random.next();
        s_axil_wstrb = 4'(random.next());
      end
      if (!address_done && order == 2) s_axil_awvalid = 1;
      if (!data_done && order == 1) s_axil_wvalid = 1;
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    write_busy = 0;
  endtask

  longint read_handshake_cycle = -1;

  // noise, when given, replaces the test's generator for the address bus once the address is taken
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output bit completed,
                           input Random noise = null);
    bit address_done;
    longint handshake;

    if (noise == null) noise = random;
    settle();
    while (read_busy) @(posedge cfg_clk);
    read_busy = 1;
    settle();
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    address_done = 0;
    completed = 0;
    data = 0;

    while (!completed) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) break;
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1;
        read_handshake_cycle = core_cycle;
        handshake = core_cycle;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (s_axil_rresp !== 2'b00) fail($sformatf("read 0x%03h: rresp %0d", address, s_axil_rresp));
        data = s_axil_rdata;
        completed = 1;
        last_progress = core_cycle;
        check_statistics_read(address, data, handshake + 2);
      end
      settle();
      if (address_done) begin
        s_axil_arvalid = 0;
        s_axil_araddr = 12'(noise.next());
      end
    end
    s_axil_arvalid = 0;
    read_busy = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF,
                                input int order = 0);
    bit completed;
    axil_write(address, data, strobes, completed, order);
    if (!completed) fail($sformatf("write 0x%03h was cut by a cfg reset", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    axil_read(address, data, completed);
    if (!completed) fail($sformatf("read 0x%03h was cut by a cfg reset", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // the registers that software owns, against the log
  task automatic expect_configuration(input string what);
    bit found;
    expect_register(ADDR_CTRL, registers.read(ADDR_CTRL, found), what);
    expect_register(ADDR_WIDTH, registers.read(ADDR_WIDTH, found), what);
    expect_register(ADDR_HEIGHT, registers.read(ADDR_HEIGHT, found), what);
    expect_register(ADDR_IRQ_ENABLE, registers.read(ADDR_IRQ_ENABLE, found), what);
    for (int i = 0; i < 64; i++) expect_register(ADDR_THRESHOLD + 12'(4 * i), registers.thresholds[i], what);
  endtask

  task automatic configure(input int width, input int height, input int thresholds[64], input bit enable = 1);
    write_register(ADDR_WIDTH, width);
    write_register(ADDR_HEIGHT, height);
    for (int i = 0; i < 64; i++) begin
      if (registers.thresholds[i] != thresholds[i]) write_register(ADDR_THRESHOLD + 12'(4 * i), thresholds[i]);
    end
    if (registers.ctrl[0] != enable) write_register(ADDR_CTRL, enable);
  endtask

  // rready_hold keeps a read response waiting, so that a test can change the register under it
  bit rready_hold = 0;

  always @(posedge cfg_clk) begin
    s_axil_bready <= bready_percent >= 100 || stream_random.chance(bready_percent);
    s_axil_rready <= !rready_hold && (rready_percent >= 100 || stream_random.chance(rready_percent));
  end

  // ---------------------------------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------------------------------

  int job_count = 0;

  function automatic int pixel(int pattern, int row, int column, int period, int level);
    int value;
    case (pattern)
      PATTERN_NATURAL: begin
        value = 180 + (row * 3 + column * 2) % 420 + (((row >> 4) + (column >> 5)) % 3) * 120
                + ((column * 7 + row * 5) % 23) - 11 + random.range(-12, 12);
      end
      PATTERN_EXTREME: value = ((row / period + column / period) % 2) ? 1023 : 0;
      PATTERN_FLAT: value = level;
      default: value = random.range(0, 1023);
    endcase
    if (value < 0) value = 0;
    if (value > 1023) value = 1023;
    return value;
  endfunction

  function automatic Job make_job(string name, int width, int height, int pattern, int qp_low, int qp_high);
    Job job;
    int qp_map[$];
    int period;
    int level;

    job = new(job_count, name);
    job_count++;
    period = random.range(1, 4);
    level = random.range(0, 1023);
    for (int row = 0; row < height; row++)
      for (int column = 0; column < width; column++)
        job.samples.push_back(pixel(pattern, row, column, period, level));
    job.build_beats(width, height);
    for (int i = 0; i < (width / 8) * (height / 8); i++) qp_map.push_back(random.range(qp_low, qp_high));
    job.build_qp(qp_map);
    return job;
  endfunction

  function automatic void realistic_table(output int thresholds[64]);
    real value;
    value = 2.0;
    foreach (thresholds[i]) begin
      thresholds[i] = int'(value);
      value = value * 1.1225;
    end
  endfunction

  function automatic void random_table(output int thresholds[64]);
    foreach (thresholds[i]) begin
      case (random.range(0, 5))
        0: thresholds[i] = 0;
        1: thresholds[i] = 16'hFFFF;
        2: thresholds[i] = random.range(0, 65535);
        default: thresholds[i] = random.range(0, 400);
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------
  // Stripe statistics
  // ---------------------------------------------------------------------------------------------------

  // STALL_CYCLES of a stripe that starts from idle with the input always valid and the output always
  // ready, from the issue rule of model/issue_schedule.py
  function automatic int model_batches(int width);
    return ((width - 8) / 2 + STALL_LANES) / STALL_LANES;
  endfunction

  function automatic int model_drain_words(int width, int index, int count);
    int step;
    int column;
    int phase;
    step = 2 * STALL_LANES;
    column = step * index;
    phase = column % 3;
    if (index < count - 1) return (phase + step) / 3;
    return (phase + width - column + 2) / 3;
  endfunction

  function automatic int model_stall_cycles(int width, int height);
    int count;
    int ahead;
    int written[];
    longint previous[];
    longint current[];
    longint last;
    int total;

    count = model_batches(width);
    ahead = STALL_LANES == 2 ? 2 : 1;
    written = new[count];
    previous = new[count];
    current = new[count];
    foreach (written[b]) written[b] = STALL_WRITTEN_LATENCY + model_drain_words(width, b, count);

    total = 0;
    last = -1;
    for (int pass = 0; pass <= (height - 8) / 2; pass++) begin
      for (int b = 0; b < count; b++) begin
        longint ready;
        longint issue;
        int source;
        ready = last < 0 ? 0 : last + STALL_ISSUE_GAP;
        issue = ready;
        if (pass > 0) begin
          source = b + ahead < count - 1 ? b + ahead : count - 1;
          if (previous[source] + written[source] > issue) issue = previous[source] + written[source];
        end
        total += int'(issue - ready);
        current[b] = issue;
        last = issue;
      end
      previous = current;
    end
    return total;
  endfunction

  // The model is exact for one pass and for widths at which no batch can wait. Elsewhere it has no
  // cycle-level figure at three lanes, and -1 says so. The bench sees only the ports, so such a stripe's
  // STALL_CYCLES comes from its own first reading (check_statistics_read), and test_stalls holds it
  // between the model's least and most.
  function automatic int model_stall_of(Candidate candidate);
    if (candidate.height == 8 || candidate.width >= STALL_FREE_WIDTH) return 0;
    return -1;
  endfunction

  Figures statistics_history[$];
  Figures statistics_pending[$];
  bit statistics_paused = 0;
  bit statistics_reading = 0;
  Random statistics_random;

  function automatic void add_value(Figures figures, int index, logic [31:0] value);
    if (!figures.allows(index, value)) figures.values[index].push_back(value);
  endfunction

  // A stripe's last beat is taken at this edge, and its figures are copied at the next
  function automatic void statistics_copied(Job job);
    Figures figures;
    figures = new(core_cycle + 1, job);
    foreach (job.candidates[i]) begin
      Candidate candidate;
      int stall;
      candidate = job.candidates[i];
      if (!candidate.alive || candidate.beats() != beat_index) continue;
      stall = model_stall_of(candidate);
      if (stall < 0) figures.stall_known = 0;
      else add_value(figures, 0, stall);
      add_value(figures, 1, WINDOW_LATENCY);
      add_value(figures, 2, candidate.ac_survivors);
      add_value(figures, 3, candidate.flat_windows);
    end
    if (!figures.stall_known) figures.values[0].delete();
    figures.stall_from_model = figures.stall_known;
    job.figures = figures;
    statistics_history.push_back(figures);
    statistics_pending.push_back(figures);
  endfunction

  function automatic Figures zero_figures(longint update_edge);
    Figures figures;
    figures = new(update_edge, null);
    foreach (figures.values[i]) figures.values[i].push_back(0);
    return figures;
  endfunction

  // A core reset first sampled at this edge clears the four two edges later. A last beat taken at this
  // same edge belongs to the abandoned stripe, which the core may or may not copy before it clears.
  function automatic void statistics_cleared();
    if (statistics_history.size() != 0 && statistics_history[$].update_edge == core_cycle + 1)
      statistics_history[$].certain = 0;
    statistics_history.push_back(zero_figures(core_cycle + 2));
  endfunction

  // What a read whose data is registered at the given core edge may return: the last certain update
  // before that edge, or an uncertain one after it
  function automatic void statistics_options(longint register_edge, output Figures options[$]);
    options.delete();
    for (int i = statistics_history.size() - 1; i >= 0; i--) begin
      if (statistics_history[i].update_edge >= register_edge) continue;
      options.push_front(statistics_history[i]);
      if (statistics_history[i].certain) break;
    end
  endfunction

  function automatic void check_statistics_read(logic [11:0] address, logic [31:0] data, longint register_edge);
    Figures options[$];
    Figures figures;
    int index;
    bit matched;
    string expected;

    index = statistics_index(address);
    if (index < 0) return;
    statistics_options(register_edge, options);
    matched = 0;
    expected = "";
    foreach (options[i]) begin
      figures = options[i];
      expected = {expected, i == 0 ? "" : "; or ", figures.expected(index), " of ", figures.describe()};
      if (index == 0 && !figures.stall_known) begin
        // Without a model figure the first reading after the copy stands for the stripe, and every later
        // one must agree. A stripe cannot wait for longer than it ran.
        if (options.size() == 1 && data <= figures.job.done_cycle - figures.job.accepted_cycle) begin
          figures.values[0].push_back(data);
          figures.stall_known = 1;
          matched = 1;
          if (verbose) $display("%s: STALL_CYCLES %0d, taken from the first reading", figures.describe(), data);
        end
      end else if (figures.allows(index, data)) begin
        matched = 1;
      end
    end
    if (options.size() == 1 && matched) options[0].read_seen[index] = 1;
    if (!matched)
      fail($sformatf("%s read 0x%08h with its data registered at core edge %0d, expected %s", STATISTICS_NAMES[index],
                     data, register_edge, expected));
  endfunction

  // Reads the four registers after every stripe, once DONE has surely been set. Stripes that end
  // before it gets to them are superseded by the newest.
  task automatic statistics_reader();
    Figures figures;
    forever begin
      settle();
      while (statistics_pending.size() == 0 || statistics_paused) @(posedge core_clk);
      figures = statistics_pending[$];
      statistics_pending.delete();
      statistics_reading = 1;
      while (core_cycle < figures.update_edge + 1) @(posedge core_clk);
      foreach (STATISTICS_ADDRESSES[i]) begin
        logic [31:0] data;
        bit completed;
        completed = 0;
        while (!completed) begin
          settle();
          while (!cfg_rst_n || cfg_ready_held()) @(posedge cfg_clk);
          axil_read(STATISTICS_ADDRESSES[i], data, completed, statistics_random);
        end
      end
      statistics_reading = 0;
    end
  endtask

  task automatic wait_statistics();
    settle();
    while (statistics_reading || (statistics_pending.size() != 0 && !statistics_paused)) @(posedge core_clk);
  endtask

  function automatic void statistics_summary();
    int copied;
    int checked;
    int modelled;
    copied = 0;
    checked = 0;
    modelled = 0;
    foreach (statistics_history[i]) begin
      if (statistics_history[i].job == null) continue;
      copied++;
      if (statistics_history[i].all_read()) checked++;
      else if (verbose) $display("statistics: %s, copied at edge %0d, was not read in all four registers",
                                 statistics_history[i].describe(), statistics_history[i].update_edge);
      if (statistics_history[i].stall_from_model) modelled++;
    end
    $display("statistics: %0d stripes copied, %0d of them read in all four registers, STALL_CYCLES from the model in %0d",
             copied, checked, modelled);
  endfunction

  // ---------------------------------------------------------------------------------------------------
  // Input streams
  // ---------------------------------------------------------------------------------------------------

  int sink_ready_percent = 100;
  // a period above 0 makes the sink ready on exactly one cycle in that many, in place of the percentage
  int sink_ready_period = 0;
  // sink_bursts makes it ready in bursts of 1 to 32 cycles between idle spells of 1 to 160
  bit sink_bursts = 0;
  bit burst_ready = 0;
  int burst_left = 0;
  longint sink_ready_cycles = 0;
  // output beat cycles, and the sink's ready in every cycle, for test_sink_rate
  bit record_beats = 0;
  longint beat_cycles[$];
  bit record_ready = 0;
  longint ready_start = 0;
  bit ready_log[$];
  Job current_job = null;
  int beat_index = 0;
  bit current_lost = 0;
  int stripes_completed = 0;
  longint last_done_cycle = -1;
  int output_samples = 0;

  Job pixel_queue[$];
  Job qp_queue[$];
  Job started_jobs[$];
  int pixel_gap_percent = 0;
  int qp_gap_percent = 0;
  bit qp_hold = 0;
  longint first_input_cycle = -1;
  int junk_beats = 0;
  // cycles in which a stripe that has started at the input offers no pixel beat
  int pixel_idle_cycles = 0;

  task automatic send_job(Job job);
    if (job.pixel_data.size() != 0) pixel_queue.push_back(job);
    if (job.qp_data.size() != 0) qp_queue.push_back(job);
  endtask

  // A coverage build may evaluate both sides of &&, so a null handle is tested in an if of its own.
  function automatic bit job_open(Job job);
    if (job == null) return 0;
    return !job.finished && !job.lost;
  endfunction

  function automatic void stripe_accepted(Job job);
    if (started_jobs.size() != 0 || job_open(current_job))
      fail($sformatf("%s: first beat taken at cycle %0d before the previous stripe had left", job.describe(), core_cycle));
    else if (last_done_cycle >= 0 && core_cycle < last_done_cycle + 2)
      fail($sformatf("%s: first beat taken at cycle %0d, one edge after the last output beat", job.describe(), core_cycle));
    job.pixel_started = 1;
    job.accepted_cycle = core_cycle;
    if (first_input_cycle < 0) first_input_cycle = core_cycle;
    started_jobs.push_back(job);
  endfunction

  // The readings a stripe may use, found once the writes around its first beat have answered
  function automatic void expect_stripe(Job job);
    if (!job.fixed_candidates) job.resolve(register_log, job.accepted_cycle);
    if (verbose) begin
      $display("%s: first beat taken at cycle %0d", job.describe(), job.accepted_cycle);
      foreach (register_log[i]) begin
        if (register_log[i].handshake_cycle > job.accepted_cycle - 40 && register_log[i].handshake_cycle < job.accepted_cycle + 40)
          $display("  %s 0x%03h = 0x%0h, handshake %0d, bvalid seen %0d", register_log[i].is_reset ? "cfg reset" : "write",
                   register_log[i].address, register_log[i].data, register_log[i].handshake_cycle, register_log[i].response_cycle);
      end
      foreach (job.candidates[i]) $display("  reading %0dx%0d", job.candidates[i].width, job.candidates[i].height);
    end
    if (job.candidates.size() == 0)
      fail($sformatf("%s: first beat taken at cycle %0d while ENABLE was 0", job.describe(), job.accepted_cycle));
    job.compute();
  endfunction

  // A core reset ends every stripe that has taken a beat. Their untaken beats go on without tuser, so the
  // core must drop them, and a stream that has not started its job drops that job's beats.
  function automatic void cut_inputs();
    Job kept[$];
    foreach (pixel_queue[i]) if (pixel_queue[i].pixel_sent > 0 || pixel_queue[i].qp_sent > 0) pixel_queue[i].cut = 1;
    foreach (qp_queue[i]) if (qp_queue[i].pixel_sent > 0 || qp_queue[i].qp_sent > 0) qp_queue[i].cut = 1;
    foreach (pixel_queue[i]) if (!(pixel_queue[i].cut && pixel_queue[i].pixel_sent == 0)) kept.push_back(pixel_queue[i]);
    pixel_queue = kept;
    kept.delete();
    foreach (qp_queue[i]) if (!(qp_queue[i].cut && qp_queue[i].qp_sent == 0)) kept.push_back(qp_queue[i]);
    qp_queue = kept;
  endfunction

  // ---------------------------------------------------------------------------------------------------
  // Output sink and scoreboard
  // ---------------------------------------------------------------------------------------------------


  // With sink_hold set the sink takes every beat of hold_job but its last, so that a test can time a
  // reset against the last beat.
  bit sink_hold = 0;
  Job hold_job = null;

  // With pause_job set, the sink also stops before beat pause_beat of that job until the test clears it.
  Job pause_job = null;
  int pause_beat = 0;

  function automatic bit sink_holds();
    if (pause_job != null && current_job == pause_job && beat_index == pause_beat) return 1;
    if (!sink_hold || hold_job == null || current_job != hold_job) return 0;
    if (hold_job.candidates.size() == 0) return 0;
    return beat_index == hold_job.candidates[0].beats() - 1;
  endfunction

  function automatic void close_job(Job job);
    bit complete;
    complete = 0;
    foreach (job.candidates[i]) if (job.candidates[i].alive && job.candidates[i].beats() == beat_index) complete = 1;
    if (!complete && !current_lost)
      fail($sformatf("%s: the stripe ended after %0d beats, which no reading of it allows", job.describe(), beat_index));
  endfunction

  function automatic void output_beat(logic [79:0] data, logic user, logic last);
    int alive;
    string first_miss;

    last_progress = core_cycle;
    if (user) begin
      if (current_job != null) close_job(current_job);
      current_job = null;
      if (started_jobs.size() == 0) begin
        fail($sformatf("cycle %0d: output stripe starts with no stripe taken at the input", core_cycle));
        return;
      end
      current_job = started_jobs.pop_front();
      current_job.first_output_cycle = core_cycle;
      beat_index = 0;
      current_lost = 0;
      expect_stripe(current_job);
    end
    if (current_job == null) begin
      fail($sformatf("cycle %0d: output beat outside a stripe", core_cycle));
      return;
    end
    if (current_lost) begin
      beat_index++;
      return;
    end

    alive = 0;
    first_miss = "";
    foreach (current_job.candidates[i]) begin
      Candidate candidate;
      int row;
      int column;
      candidate = current_job.candidates[i];
      if (!candidate.alive) continue;
      row = beat_index / (candidate.width / 8);
      column = (beat_index % (candidate.width / 8)) * 8;
      if (beat_index >= candidate.beats()) begin
        candidate.alive = 0;
        candidate.miss = $sformatf("beat %0d is past the end of a %0dx%0d stripe", beat_index, candidate.width, candidate.height);
      end else if (user !== (beat_index == 0)) begin
        candidate.alive = 0;
        candidate.miss = $sformatf("row %0d column %0d: tuser %0b", row, column, user);
      end else if (last !== ((beat_index + 1) % (candidate.width / 8) == 0)) begin
        candidate.alive = 0;
        candidate.miss = $sformatf("row %0d column %0d: tlast %0b", row, column, last);
      end else if (candidate.data_checked) begin
        for (int j = 0; j < 8; j++) begin
          int expected;
          expected = candidate.expected[beat_index * 8 + j];
          if (candidate.alive && data[10*j+:10] !== 10'(expected)) begin
            candidate.alive = 0;
            candidate.miss = $sformatf("first wrong sample at row %0d column %0d: got %0d, expected %0d (reading %0dx%0d)",
                                       row, column + j, data[10*j+:10], expected, candidate.width, candidate.height);
          end
        end
      end
      if (candidate.alive) alive++;
      else if (first_miss == "") first_miss = candidate.miss;
    end

    if (alive == 0) begin
      if (current_job.candidates.size() == 0) first_miss = "no reading of the registers allows this stripe";
      fail($sformatf("%s, seed %0d, test %s, cycle %0d: %s", current_job.describe(), seed, test_name, core_cycle, first_miss));
      current_lost = 1;
      current_job.lost = 1;
    end

    beat_index++;
    output_samples += 8;
    if (record_beats) beat_cycles.push_back(core_cycle);
    foreach (current_job.candidates[i]) begin
      if (current_job.candidates[i].alive && current_job.candidates[i].beats() == beat_index) begin
        current_job.finished = 1;
        current_job.done_cycle = core_cycle;
        stripes_completed++;
        last_done_cycle = core_cycle;
      end
    end
    if (current_job.finished && current_job.figures == null) statistics_copied(current_job);
  endfunction

  // Core side, in a fixed order: beats taken at this edge, a reset that starts here, port checks, then
  // what the sources and the sink drive for the next edge.
  logic [79:0] held_data;
  logic held_user;
  logic held_last;
  bit held_valid = 0;
  bit pixel_offer_stale = 0;
  bit qp_offer_stale = 0;

  always @(posedge core_clk) begin
    Job job;
    int index;
    bit pixel_taken;
    bit qp_taken;

    // pixel beat
    if (!s_axis_pix_tvalid && pixel_queue.size() != 0 && pixel_queue[0].pixel_sent != 0) pixel_idle_cycles++;
    pixel_taken = s_axis_pix_tvalid && s_axis_pix_tready;
    if (pixel_taken) begin
      last_progress = core_cycle;
      job = pixel_queue[0];
      if (job.pixel_sent == 0 && job.pixel_user[0] && !job.cut && job.expect_output) stripe_accepted(job);
      if (job.cut || !job.expect_output) junk_beats++;
      job.pixel_sent++;
      if (job.pixel_sent == job.pixel_data.size()) void'(pixel_queue.pop_front());
    end

    // QP beat
    qp_taken = s_axis_qp_tvalid && s_axis_qp_tready;
    if (qp_taken) begin
      last_progress = core_cycle;
      job = qp_queue[0];
      if (job.qp_sent == 0) job.qp_started = 1;
      if (job.cut || !job.expect_output) junk_beats++;
      job.qp_sent++;
      if (job.qp_sent == job.qp_data.size()) void'(qp_queue.pop_front());
    end

    if (checks_on) begin
      // output beat
      if (m_axis_pix_tvalid && m_axis_pix_tready) output_beat(m_axis_pix_tdata, m_axis_pix_tuser, m_axis_pix_tlast);

      // a core reset ends every stripe not yet out
      if (!core_rst_n && core_pins[0]) begin
        core_reset_seen = core_cycle;
        statistics_cleared();
        cut_inputs();
        pixel_offer_stale = 1;
        qp_offer_stale = 1;
        current_job = null;
        started_jobs.delete();
      end

      if (core_ready_held() && (s_axis_pix_tready || s_axis_qp_tready))
        fail($sformatf("cycle %0d: input tready high during core reset", core_cycle));
      if (!core_pins[0] && m_axis_pix_tvalid)
        fail($sformatf("cycle %0d: output tvalid high during core reset", core_cycle));
      if (held_valid && core_pins[0]) begin
        if (!m_axis_pix_tvalid) fail($sformatf("cycle %0d: output tvalid dropped before the beat was taken", core_cycle));
        else if (m_axis_pix_tdata !== held_data || m_axis_pix_tuser !== held_user || m_axis_pix_tlast !== held_last)
          fail($sformatf("cycle %0d: output beat changed before it was taken", core_cycle));
      end
    end

    held_valid <= m_axis_pix_tvalid && !m_axis_pix_tready;
    held_data <= m_axis_pix_tdata;
    held_user <= m_axis_pix_tuser;
    held_last <= m_axis_pix_tlast;

    // pixel source: a beat once offered stays until taken, unless a reset withdrew its stripe
    if (pixel_taken || !s_axis_pix_tvalid || pixel_offer_stale) begin
      pixel_offer_stale = 0;
      s_axis_pix_tvalid <= 0;
      if (pixel_queue.size() != 0) begin
        job = pixel_queue[0];
        index = job.pixel_sent;
        if ((job.cut || !job.expect_output || job.qp_sent >= job.pixel_qp_needed[index]) &&
            (pixel_gap_percent == 0 || !stream_random.chance(pixel_gap_percent))) begin
          s_axis_pix_tvalid <= 1;
          s_axis_pix_tdata <= job.pixel_data[index];
          s_axis_pix_tuser <= job.pixel_user[index] && !job.cut;
          s_axis_pix_tlast <= job.pixel_last[index];
        end
      end
    end

    // QP source
    if (qp_taken || !s_axis_qp_tvalid || qp_offer_stale) begin
      qp_offer_stale = 0;
      s_axis_qp_tvalid <= 0;
      if (qp_queue.size() != 0 && !qp_hold) begin
        job = qp_queue[0];
        index = job.qp_sent;
        if (qp_gap_percent == 0 || !stream_random.chance(qp_gap_percent)) begin
          s_axis_qp_tvalid <= 1;
          s_axis_qp_tdata <= job.qp_data[index];
          s_axis_qp_tuser <= job.qp_user[index] && !job.cut;
          s_axis_qp_tlast <= job.qp_last[index];
        end
      end
    end

    // sink
    if (m_axis_pix_tready) sink_ready_cycles++;
    if (record_ready) begin
      if (ready_log.size() == 0) ready_start = core_cycle;
      ready_log.push_back(m_axis_pix_tready);
    end
    if (sink_bursts) begin
      if (burst_left == 0) begin
        burst_ready = !burst_ready;
        burst_left = burst_ready ? stream_random.range(1, 32) : stream_random.range(1, 160);
      end
      burst_left--;
      m_axis_pix_tready <= !sink_holds() && burst_ready;
    end else if (sink_ready_period > 0)
      m_axis_pix_tready <= !sink_holds() && core_cycle % sink_ready_period == 0;
    else
      m_axis_pix_tready <= !sink_holds() && (sink_ready_percent >= 100 || stream_random.chance(sink_ready_percent));
  end

  bit response_waiting = 0;
  logic [31:0] waiting_rdata;

  always @(posedge cfg_clk) begin
    if (checks_on) begin
      if (cfg_ready_held() && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail($sformatf("cycle %0d: AXI4-Lite ready high during cfg reset", core_cycle));
      if (!cfg_pins[0] && (s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("cycle %0d: AXI4-Lite response valid during cfg reset", core_cycle));
      if (cfg_rst_n && s_axil_bvalid && !write_busy) fail($sformatf("cycle %0d: bvalid with no write outstanding", core_cycle));
      if (cfg_rst_n && s_axil_rvalid && !read_busy) fail($sformatf("cycle %0d: rvalid with no read outstanding", core_cycle));
      if (cfg_pins[0] && response_waiting && s_axil_rvalid && s_axil_rdata !== waiting_rdata)
        fail($sformatf("cycle %0d: rdata changed from 0x%08h to 0x%08h while rvalid waited for rready", core_cycle,
                       waiting_rdata, s_axil_rdata));
      if (!cfg_pins[0] && !cfg_pins[1] && !cfg_pins[2] && irq)
        fail($sformatf("cycle %0d: irq high three cycles into a cfg reset", core_cycle));
      if (!cfg_rst_n && cfg_pins[0]) begin
        Event entry;
        cfg_reset_seen = core_cycle;
        entry = new(1, 0, 0, 0);
        entry.handshake_cycle = core_cycle;
        register_log.push_back(entry);
        registers.clear();
      end
    end
    response_waiting <= s_axil_rvalid && !s_axil_rready;
    waiting_rdata <= s_axil_rdata;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (core_cycle - test_start_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
      finish_run();
    end
    if (checks_on && work_pending() && core_cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no beat moved for %0d cycles (%0d pixel jobs, %0d QP jobs, %0d stripes waiting, output beat %0d, pixel tvalid %0b tready %0b, QP tvalid %0b tready %0b, output tvalid %0b)",
                     STALL_LIMIT, pixel_queue.size(), qp_queue.size(), started_jobs.size(), beat_index, s_axis_pix_tvalid,
                     s_axis_pix_tready, s_axis_qp_tvalid, s_axis_qp_tready, m_axis_pix_tvalid));
      if (pixel_queue.size() != 0)
        $display("ERROR watchdog: %s has sent %0d of %0d pixel beats and %0d of %0d QPs", pixel_queue[0].describe(),
                 pixel_queue[0].pixel_sent, pixel_queue[0].pixel_data.size(), pixel_queue[0].qp_sent, pixel_queue[0].qp_data.size());
      finish_run();
    end
  end

  function automatic bit work_pending();
    return pixel_queue.size() != 0 || qp_queue.size() != 0 || started_jobs.size() != 0 || job_open(current_job);
  endfunction

  function automatic void finish_run();
    statistics_summary();
    $display("%s: %0d stripes completed, %0d output samples compared, %0d core cycles", test_name, stripes_completed,
             output_samples, core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // ---------------------------------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------------------------------

  task automatic core_cycles(int count);
    settle();
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(int count);
    settle();
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic wait_started(Job job);
    settle();
    while (!job.pixel_started) @(posedge core_clk);
  endtask

  task automatic wait_finished(Job job);
    settle();
    while (!job.finished && !job.lost) @(posedge core_clk);
  endtask

  // every queued stripe has left and the block has gone quiet
  task automatic wait_idle();
    settle();
    while (work_pending()) @(posedge core_clk);
    core_cycles(40);
  endtask

  // each reset is sampled low at exactly the given number of its own clock edges
  task automatic core_reset(int cycles = 4);
    settle();
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    settle();
    core_rst_n = 1;
  endtask

  task automatic cfg_reset(int cycles = 4);
    settle();
    cfg_rst_n = 0;
    repeat (cycles) @(posedge cfg_clk);
    settle();
    cfg_rst_n = 1;
  endtask

  // both first sampled low at one shared edge, each held for its own minimum
  task automatic both_reset();
    settle();
    @(posedge cfg_clk);
    repeat (2) @(negedge core_clk);
    core_rst_n = 0;
    cfg_rst_n = 0;
    fork
      begin
        repeat (4) @(posedge core_clk);
        settle();
        core_rst_n = 1;
      end
      begin
        repeat (4) @(posedge cfg_clk);
        settle();
        cfg_rst_n = 1;
      end
    join
  endtask

  // irq must equal the enabled status bits, read at a quiet time
  task automatic expect_irq_status(input logic [1:0] status, input string what);
    logic [31:0] data;
    cfg_cycles(4);
    read_register(ADDR_IRQ_STATUS, data);
    if (data !== {30'b0, status}) fail($sformatf("%s: IRQ_STATUS 0x%0h, expected 0x%0h", what, data, status));
    cfg_cycles(2);
    if (irq !== |(data[1:0] & registers.irq_enable[1:0]))
      fail($sformatf("%s: irq %0b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, irq, data, registers.irq_enable));
  endtask

  task automatic clear_irq_status();
    write_register(ADDR_IRQ_STATUS, 32'h3);
  endtask

  task automatic run_stripe(input string name, input int width, input int height, input int pattern, input int qp_low,
                            input int qp_high, input int thresholds[64]);
    Job job;
    configure(width, height, thresholds);
    job = make_job(name, width, height, pattern, qp_low, qp_high);
    send_job(job);
    wait_finished(job);
  endtask

  `include "dnr_tb_tests.svh"

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "sizes": test_sizes();
      "backpressure": test_backpressure();
      "qp": test_qp();
      "registers": test_registers();
      "capture": test_capture();
      "malformed": test_malformed();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "narrow": test_narrow();
      "stalls": test_stalls();
      "statistics": test_statistics();
      "zero_thresholds": test_zero_thresholds();
      "sink_rate": test_sink_rate();
      "pass_rate": test_pass_rate();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random = new(seed);
    stream_random = new(seed + 1000);
    statistics_random = new(seed + 2000);
    registers = new();

    // both resets from the first edge, for their minimum length
    core_rst_n = 0;
    cfg_rst_n = 0;
    fork
      begin
        repeat (4) @(posedge core_clk);
        settle();
        core_rst_n = 1;
      end
      begin
        repeat (4) @(posedge cfg_clk);
        settle();
        cfg_rst_n = 1;
      end
    join
    core_cycles(6);
    checks_on = 1;
    last_progress = core_cycle;
    statistics_history.push_back(zero_figures(0));
    fork
      statistics_reader();
    join_none

    foreach (STALL_EXPECTED[i]) begin
      if (model_stall_cycles(STALL_WIDTH[i], STALL_HEIGHT[i]) != STALL_EXPECTED[i])
        fail($sformatf("the bench's stall model gives %0d for %0d x %0d, model/issue_schedule.py %0d",
                       model_stall_cycles(STALL_WIDTH[i], STALL_HEIGHT[i]), STALL_WIDTH[i], STALL_HEIGHT[i],
                       STALL_EXPECTED[i]));
    end

    // a comma-separated list runs its tests one after the other, each from where the last left the block
    begin
      string name;
      name = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_start_cycle = core_cycle;
          run_test(name);
          wait_idle();
          name = "";
        end else begin
          name = {name, test_name[i]};
        end
      end
    end

    statistics_paused = 0;
    wait_statistics();
    finish_run();
  end

endmodule
