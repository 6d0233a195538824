// Test sequences of dnr_tb, included inside the module

// ---------------------------------------------------------------------------------------------------
// Shared pieces
// ---------------------------------------------------------------------------------------------------

function automatic void flat_table(output int thresholds[64], input int value);
  foreach (thresholds[i]) thresholds[i] = value;
endfunction

// a stripe that reads THRESHOLD[qp] only
function automatic Job make_flat_qp_job(string name, int width, int height, int pattern, int qp);
  return make_job(name, width, height, pattern, qp, qp);
endfunction

task automatic read_count(output int count);
  logic [31:0] data;
  read_register(ADDR_STRIPE_COUNT, data);
  count = int'(data[15:0]);
endtask

task automatic read_irq_status(output logic [1:0] status);
  logic [31:0] data;
  read_register(ADDR_IRQ_STATUS, data);
  if (data[31:2] !== 0) fail($sformatf("IRQ_STATUS 0x%08h has bits set above bit 1", data));
  status = data[1:0];
endtask

// STREAM_ERROR after a case, then cleared
task automatic expect_stream_error(input bit expected, input string what);
  logic [1:0] status;
  cfg_cycles(6);
  read_irq_status(status);
  if (status[1] !== expected) fail($sformatf("%s: STREAM_ERROR %0b, expected %0b", what, status[1], expected));
  clear_irq_status();
endtask

// The four statistics registers, read with their own address noise so that the test's stimulus stays
// as it was
task automatic read_statistics(output logic [31:0] values[STATISTICS_COUNT]);
  foreach (STATISTICS_ADDRESSES[i]) begin
    bit completed;
    axil_read(STATISTICS_ADDRESSES[i], values[i], completed, statistics_random);
    if (!completed) fail($sformatf("read of %s was cut by a cfg reset", STATISTICS_NAMES[i]));
  end
endtask

// against one stripe's figures, or against zeros with figures null
task automatic expect_statistics(input Figures figures, input string what);
  logic [31:0] values[STATISTICS_COUNT];
  read_statistics(values);
  foreach (values[i]) begin
    if (figures == null) begin
      if (values[i] !== 0) fail($sformatf("%s: %s reads %0d, expected 0", what, STATISTICS_NAMES[i], values[i]));
    end else if ((i != 0 || figures.stall_known) && !figures.allows(i, values[i])) begin
      fail($sformatf("%s: %s reads %0d, expected %s of %s", what, STATISTICS_NAMES[i], values[i], figures.expected(i),
                     figures.describe()));
    end
  end
endtask

task automatic pause_statistics();
  statistics_paused = 1;
  wait_statistics();
endtask

// A whole stripe, then one cut by a reset (0 core, 1 cfg, 2 both) after a few output beats. A core
// reset leaves the four at 0 until the next stripe ends. A cfg reset alone leaves them as they were, and
// the stripe runs on and is copied at its end.
task automatic statistics_across_reset(input int which, input int thresholds[64]);
  Job whole;
  Job job;
  Job after;

  pause_statistics();
  configure(24, 16, thresholds);
  whole = make_job("statistics before a reset", 24, 16, PATTERN_NATURAL, 0, 63);
  send_job(whole);
  wait_finished(whole);
  cfg_cycles(4);
  expect_statistics(whole.figures, "after a whole stripe");

  configure(40, 24, thresholds);
  job = make_job("statistics across a reset", 40, 24, PATTERN_NOISE, 0, 63);
  send_job(job);
  settle();
  while (!(current_job == job && beat_index >= 8)) @(posedge core_clk);
  expect_statistics(whole.figures, "while the next stripe runs");
  case (which)
    0: core_reset();
    1: cfg_reset();
    default: both_reset();
  endcase

  if (which == 1) begin
    expect_statistics(whole.figures, "after a cfg reset during a stripe");
    if (job.finished) fail("bench: the stripe ended before the reads after the cfg reset");
    wait_finished(job);
    cfg_cycles(4);
    expect_statistics(job.figures, "at the end of a stripe that crossed a cfg reset");
  end else begin
    expect_statistics(null, "after a reset cut a stripe");
    if (job.finished) fail("the stripe cut by a reset was completed");
    wait_idle();
    expect_statistics(null, "after a reset cut a stripe, once idle");
    configure(24, 16, thresholds);
    after = make_job("statistics after a reset", 24, 16, PATTERN_NATURAL, 0, 63);
    send_job(after);
    wait_started(after);
    core_cycles(20);
    expect_statistics(null, "during the stripe after a reset");
    wait_finished(after);
    cfg_cycles(4);
    expect_statistics(after.figures, "after the stripe that followed a reset");
  end
  clear_irq_status();
  statistics_paused = 0;
endtask

// Hold the job's last beat at the sink. release_and_reset then lets it be taken about release_at core
// cycles later and asserts the chosen resets reset_at cycles later.
task automatic hold_last_beat(Job job);
  hold_job = job;
  sink_hold = 1;
  settle();
  while (!(sink_holds() && m_axis_pix_tvalid)) @(posedge core_clk);
  core_cycles(4);
endtask

task automatic release_and_reset(int release_at, int reset_at, int which, output longint reset_cycle);
  fork
    begin
      core_cycles(release_at);
      sink_hold = 0;
    end
    begin
      core_cycles(reset_at);
      case (which)
        0: core_reset();
        1: cfg_reset();
        default: both_reset();
      endcase
    end
  join
  sink_hold = 0;
  reset_cycle = which == 1 ? cfg_reset_seen : core_reset_seen;
endtask

// ---------------------------------------------------------------------------------------------------
// 1. Sustained workload
// ---------------------------------------------------------------------------------------------------

task automatic test_workload();
  int thresholds[64];
  Job job;
  logic [31:0] stall;
  logic [31:0] latency;
  longint cycles;
  real throughput;
  real per_kcycle;

  // 537 passes of 381 windows, at 8 cycles a batch of LANES windows, with half as much again to spare
  cycle_limit = 537 * ((381 + LANES - 1) / LANES) * 8 * 3 / 2;
  realistic_table(thresholds);
  configure(768, 1080, thresholds);
  job = make_job("workload", 768, 1080, PATTERN_NATURAL, 0, 63);
  send_job(job);
  wait_finished(job);
  if (!job.finished) begin
    fail("the workload stripe did not complete, so no figure is given");
    return;
  end

  cycles = job.done_cycle - first_input_cycle + 1;
  throughput = 100.0 * (real'(768 * 1080) / real'(cycles)) / (real'(LANES) / 2.0);
  per_kcycle = 1000.0 * real'(768 * 1080) / real'(cycles);
  cfg_cycles(8);
  read_register(ADDR_STALL_CYCLES, stall);
  read_register(ADDR_MAX_LATENCY, latency);
  $display("workload: %0d output samples in %0d core cycles, the issue rule's bound %0d", 768 * 1080, cycles,
           WORKLOAD_BOUND_CYCLES);
  $display("FIGURE throughput_pct %0.2f", throughput);
  $display("FIGURE output_samples_per_kcycle %0.1f", per_kcycle);
  $display("FIGURE rf_stall_cycles %0d", stall);
  $display("FIGURE window_latency_cycles %0d", latency);

  // A count below the bound means the measurement, not the block, is wrong.
  if (cycles < WORKLOAD_BOUND_CYCLES)
    fail($sformatf("workload measured over %0d cycles, fewer than the %0d that the issue rule allows", cycles,
                   WORKLOAD_BOUND_CYCLES));

  expect_register(ADDR_STATUS, 0, "after the workload");
  expect_register(ADDR_STRIPE_COUNT, 1, "after the workload");
  expect_irq_status(2'b01, "after the workload");
endtask

// ---------------------------------------------------------------------------------------------------
// 2. Back-to-back stripes of every edge size, the first straight after reset
// ---------------------------------------------------------------------------------------------------

task automatic test_sizes();
  int widths[5] = '{16, 24, 760, 768, 8};
  int heights[2] = '{8, 16};
  int thresholds[64];
  Job previous;
  Job job;
  int count;

  cycle_limit = 150000;
  realistic_table(thresholds);
  for (int i = 0; i < 64; i++) write_register(ADDR_THRESHOLD + 12'(4 * i), thresholds[i]);
  write_register(ADDR_CTRL, 1);

  for (int round = 0; round < 2; round++) begin
    sink_ready_percent = round == 0 ? 100 : 55;
    foreach (heights[h]) begin
      foreach (widths[w]) begin
        if (previous != null) wait_started(previous);
        // in the second round the widest stripe comes from a WIDTH above 768, which the core clamps
        write_register(ADDR_WIDTH, round == 1 && widths[w] == 768 ? 1023 : widths[w]);
        write_register(ADDR_HEIGHT, heights[h]);
        job = make_job($sformatf("sizes round %0d", round), widths[w], heights[h], PATTERN_NOISE, 0, 63);
        send_job(job);
        previous = job;
      end
    end
  end

  wait_idle();
  read_count(count);
  if (count != 20) fail($sformatf("STRIPE_COUNT %0d after 20 stripes", count));
endtask

// ---------------------------------------------------------------------------------------------------
// 3. Random gaps on both inputs and random tready at the sink
// ---------------------------------------------------------------------------------------------------

task automatic test_backpressure();
  int thresholds[64];
  Job previous;
  Job job;

  cycle_limit = 250000;
  pixel_gap_percent = 30;
  qp_gap_percent = 45;
  sink_ready_percent = 50;
  bready_percent = 70;
  rready_percent = 70;
  realistic_table(thresholds);
  for (int i = 0; i < 64; i++) write_register(ADDR_THRESHOLD + 12'(4 * i), thresholds[i]);
  write_register(ADDR_CTRL, 1);

  for (int i = 0; i < 7; i++) begin
    int width;
    int height;
    width = i == 0 ? 768 : 8 * random.range(1, 96);
    height = 8 * random.range(1, i == 0 ? 4 : 5);
    if (previous != null) wait_started(previous);
    write_register(ADDR_WIDTH, width);
    write_register(ADDR_HEIGHT, height);
    job = make_job("backpressure", width, height, i % 2 ? PATTERN_NATURAL : PATTERN_NOISE, 0, 63);
    send_job(job);
    previous = job;
  end

  // A source slower than the block makes every pass wait for its newest input row, so batches
  // issue at uneven gaps and a pass's first batch can come after the row above has been parked.
  wait_started(previous);
  wait_idle();
  pixel_gap_percent = 93;
  write_register(ADDR_WIDTH, 64);
  write_register(ADDR_HEIGHT, 152);
  job = make_job("slow source", 64, 152, PATTERN_NATURAL, 0, 63);
  send_job(job);
  wait_finished(job);

  // A sink slower than the flush keeps the output FIFO at its last few samples of room while the
  // carried rows are flushed, so a flush word is often offered with less room than a full word.
  pixel_gap_percent = 0;
  sink_ready_percent = 10;
  write_register(ADDR_WIDTH, 768);
  write_register(ADDR_HEIGHT, 16);
  job = make_job("slow sink", 768, 16, PATTERN_NOISE, 0, 63);
  send_job(job);
  wait_finished(job);
endtask

// ---------------------------------------------------------------------------------------------------
// 4. QP saturation and threshold extremes
// ---------------------------------------------------------------------------------------------------

task automatic test_qp();
  int thresholds[64];
  Job job;

  cycle_limit = 120000;

  // QP 64..255 all read entry 63
  flat_table(thresholds, 0);
  thresholds[63] = 90;
  configure(64, 24, thresholds);
  job = make_job("qp above 63", 64, 24, PATTERN_NOISE, 64, 255);
  send_job(job);
  wait_finished(job);

  // every QP byte, random table
  random_table(thresholds);
  configure(96, 16, thresholds);
  job = make_job("qp 0..255", 96, 16, PATTERN_NATURAL, 0, 255);
  send_job(job);
  wait_finished(job);

  // threshold 0 keeps every coefficient, on the extreme image
  flat_table(thresholds, 0);
  configure(40, 32, thresholds);
  job = make_job("threshold 0", 40, 32, PATTERN_EXTREME, 0, 255);
  send_job(job);
  wait_finished(job);

  // threshold 0xFFFF zeroes every AC coefficient
  flat_table(thresholds, 16'hFFFF);
  configure(48, 16, thresholds);
  job = make_job("threshold 0xFFFF", 48, 16, PATTERN_NOISE, 0, 255);
  send_job(job);
  wait_finished(job);

  // random tables of 0, 0xFFFF and small values
  for (int i = 0; i < 3; i++) begin
    random_table(thresholds);
    configure(8 * random.range(1, 12), 8 * random.range(1, 3), thresholds);
    job = make_job("random table", registers.core_width(), registers.core_height(),
                   i == 1 ? PATTERN_EXTREME : PATTERN_NOISE, 0, 255);
    send_job(job);
    wait_finished(job);
  end

  // a stripe that starts before its map opens waits for the map
  realistic_table(thresholds);
  configure(48, 24, thresholds);
  job = make_job("map after the first beat", 48, 24, PATTERN_NATURAL, 0, 63);
  foreach (job.pixel_qp_needed[i]) job.pixel_qp_needed[i] = 0;
  qp_hold = 1;
  send_job(job);
  wait_started(job);
  core_cycles(300);
  qp_hold = 0;
  wait_finished(job);

  // flat and extreme images where the transform sees its largest inputs
  realistic_table(thresholds);
  configure(32, 16, thresholds);
  job = make_job("flat", 32, 16, PATTERN_FLAT, 0, 63);
  send_job(job);
  wait_finished(job);

  // high thresholds, one entry a stripe
  // Every entry lies in 1,024..4,095 with bit 10 set, so that noise puts AC coefficients on both
  // sides of it. A flat map makes every window of the stripe read its one entry.
  foreach (thresholds[i]) thresholds[i] = random.range(1024, 4095) | 1024;
  configure(16, 8, thresholds);
  for (int qp = 0; qp < 64; qp++) begin
    job = make_flat_qp_job($sformatf("threshold %0d at QP %0d", thresholds[qp], qp), 16, 8, PATTERN_NOISE, qp);
    send_job(job);
    wait_finished(job);
  end
endtask

// ---------------------------------------------------------------------------------------------------
// 5. Registers
// ---------------------------------------------------------------------------------------------------

task automatic test_registers();
  // 0x500, 0x900, 0x9FC and 0xD80 differ from table addresses only in bits 10 and 11
  logic [11:0] unmapped[8] = '{12'h0FC, 12'h200, 12'h800, 12'hFFC, 12'h500, 12'h900, 12'h9FC, 12'hD80};
  logic [11:0] read_only[6] = '{ADDR_STATUS, ADDR_STALL_CYCLES, ADDR_MAX_LATENCY, ADDR_STRIPE_COUNT, ADDR_AC_SURVIVORS,
                                ADDR_FLAT_WINDOWS};
  logic [11:0] writable[4] = '{ADDR_CTRL, ADDR_WIDTH, ADDR_HEIGHT, ADDR_IRQ_ENABLE};
  int thresholds[64];
  int other[64];
  logic [31:0] data;
  logic [31:0] latency;
  logic [31:0] stall;
  Job job;
  int count;

  cycle_limit = 150000;

  // reset values
  expect_register(ADDR_CTRL, 0, "reset value");
  expect_register(ADDR_WIDTH, 768, "reset value");
  expect_register(ADDR_HEIGHT, 1080, "reset value");
  expect_register(ADDR_STATUS, 0, "reset value");
  expect_register(ADDR_IRQ_STATUS, 0, "reset value");
  expect_register(ADDR_IRQ_ENABLE, 0, "reset value");
  expect_register(ADDR_STALL_CYCLES, 0, "reset value");
  expect_register(ADDR_MAX_LATENCY, 0, "reset value");
  expect_register(ADDR_STRIPE_COUNT, 0, "reset value");
  expect_register(ADDR_AC_SURVIVORS, 0, "reset value");
  expect_register(ADDR_FLAT_WINDOWS, 0, "reset value");
  for (int i = 0; i < 64; i++) expect_register(ADDR_THRESHOLD + 12'(4 * i), 0, "reset value");
  foreach (unmapped[i]) expect_register(unmapped[i], 0, "unmapped");
  if (irq !== 0) fail("irq high after reset");

  // random data and byte strobes on every writable register
  for (int round = 0; round < 6; round++) begin
    foreach (writable[i]) begin
      write_register(writable[i], random.next(), 4'(random.range(0, 15)));
      expect_configuration("byte strobes");
    end
  end
  write_register(ADDR_CTRL, 0);
  write_register(ADDR_IRQ_ENABLE, 0);
  for (int i = 0; i < 64; i++) write_register(ADDR_THRESHOLD + 12'(4 * i), random.next(), 4'(random.range(0, 15)));
  expect_configuration("threshold strobes");

  // read-only and unmapped addresses ignore writes
  foreach (read_only[i]) write_register(read_only[i], 32'hFFFF_FFFF);
  foreach (unmapped[i]) write_register(unmapped[i], 32'hFFFF_FFFF);
  foreach (read_only[i]) expect_register(read_only[i], 0, "read-only after a write");
  foreach (unmapped[i]) expect_register(unmapped[i], 0, "unmapped after a write");
  expect_register(ADDR_IRQ_STATUS, 0, "unmapped writes");
  expect_configuration("after writes to other addresses");

  // AW and W a cycle apart in either order, with noise on the address and data once taken
  for (int i = 0; i < 16; i++) begin
    logic [11:0] address;
    address = i % 4 == 0 ? writable[1 + i / 4 % 3] : ADDR_THRESHOLD + 12'(4 * random.range(0, 63));
    write_register(address, random.next(), 4'hF, 1 + i % 2);
  end
  expect_configuration("AW and W apart");

  // a read response held back by rready keeps its data while a write changes the register
  for (int i = 0; i < 2; i++) begin
    logic [11:0] address;
    logic [31:0] old_value;
    bit found;
    address = i == 0 ? ADDR_WIDTH : ADDR_THRESHOLD + 12'(4 * random.range(0, 63));
    old_value = registers.read(address, found);
    rready_hold = 1;
    fork
      read_register(address, data);
      begin
        settle();
        while (!s_axil_rvalid) @(posedge cfg_clk);
        write_register(address, old_value ^ 32'h0155);
        cfg_cycles(3);
        rready_hold = 0;
      end
    join
    if (data !== old_value)
      fail($sformatf("read of 0x%03h held by rready gave 0x%08h, not the value 0x%08h from before the write", address, data, old_value));
  end
  expect_configuration("read held by rready");

  // a read and a write that start in the same cycle
  for (int i = 0; i < 8; i++) begin
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] value;
    bit found;
    address = i < 4 ? ADDR_THRESHOLD + 12'(4 * random.range(0, 63)) : writable[1 + i % 3];
    old_value = registers.read(address, found);
    value = random.next();
    cfg_cycles(1);
    fork
      write_register(address, value);
      read_register(address, data);
    join
    if (data !== old_value && data !== registers.read(address, found))
      fail($sformatf("read of 0x%03h beside a write gave 0x%08h, neither the old nor the new value", address, data));
    expect_configuration("read and write together");
  end

  // a stripe: BUSY, DONE, irq, W1C and the counters
  realistic_table(thresholds);
  configure(96, 48, thresholds);
  write_register(ADDR_IRQ_ENABLE, 1);
  job = make_job("registers", 96, 48, PATTERN_NATURAL, 0, 63);
  send_job(job);
  wait_started(job);
  cfg_cycles(4);
  expect_register(ADDR_STATUS, 1, "BUSY during a stripe");
  if (irq !== 0) fail("irq high during the first stripe");

  // table writes during the stripe go to the shadow table only
  random_table(other);
  for (int i = 0; i < 64; i++) write_register(ADDR_THRESHOLD + 12'(4 * i), other[i]);
  write_register(ADDR_WIDTH, 40);
  write_register(ADDR_HEIGHT, 16);
  if (job.finished) fail("bench: the stripe ended before the table writes that should fall inside it");
  wait_finished(job);
  core_cycles(8);
  expect_register(ADDR_STATUS, 0, "BUSY after a stripe");
  expect_irq_status(2'b01, "DONE after a stripe");
  if (irq !== 1) fail("irq low with DONE enabled");
  read_register(ADDR_MAX_LATENCY, latency);
  read_register(ADDR_STALL_CYCLES, stall);
  $display("registers: MAX_LATENCY %0d, STALL_CYCLES %0d", latency, stall);
  if (latency == 0 || latency > 255) fail($sformatf("MAX_LATENCY %0d after a stripe", latency));
  expect_register(ADDR_STRIPE_COUNT, 1, "after one stripe");

  // W1C: a zero leaves DONE, a one clears it
  write_register(ADDR_IRQ_STATUS, 0);
  expect_irq_status(2'b01, "W1C with zero");
  write_register(ADDR_IRQ_STATUS, 32'h2);
  expect_irq_status(2'b01, "W1C of the other bit");
  write_register(ADDR_IRQ_STATUS, 32'h1, 4'h0);
  expect_irq_status(2'b01, "W1C with no strobe");
  write_register(ADDR_IRQ_STATUS, 32'h1);
  expect_irq_status(2'b00, "W1C of DONE");
  if (irq !== 0) fail("irq high after DONE was cleared");

  // the next stripe takes the table and geometry written during the last
  job = make_job("registers, new table", 40, 16, PATTERN_NOISE, 0, 63);
  send_job(job);
  wait_finished(job);
  expect_irq_status(2'b01, "DONE after the second stripe");

  // irq follows IRQ_ENABLE
  write_register(ADDR_IRQ_ENABLE, 0);
  expect_irq_status(2'b01, "DONE masked");
  write_register(ADDR_IRQ_ENABLE, 2);
  expect_irq_status(2'b01, "DONE masked by the other bit");
  write_register(ADDR_IRQ_ENABLE, 1);
  expect_irq_status(2'b01, "DONE enabled again");
  clear_irq_status();
  expect_register(ADDR_STRIPE_COUNT, 2, "after two stripes");

  // STALL and LATENCY restart at each stripe and hold after it
  job = make_job("registers, short", 16, 8, PATTERN_NOISE, 0, 63);
  write_register(ADDR_WIDTH, 16);
  write_register(ADDR_HEIGHT, 8);
  send_job(job);
  wait_finished(job);
  cfg_cycles(8);
  read_register(ADDR_MAX_LATENCY, data);
  if (data == 0 || data > 255) fail($sformatf("MAX_LATENCY %0d after a short stripe", data));
  cfg_cycles(50);
  expect_register(ADDR_MAX_LATENCY, data, "MAX_LATENCY held after the stripe");
  read_count(count);
  if (count != 3) fail($sformatf("STRIPE_COUNT %0d after three stripes", count));

  // ENABLE low holds a first beat off, and a running stripe finishes when it falls
  write_register(ADDR_CTRL, 0);
  write_register(ADDR_IRQ_STATUS, 3);
  job = make_job("registers, disabled", 16, 8, PATTERN_NOISE, 0, 63);
  send_job(job);
  core_cycles(200);
  if (job.pixel_started) fail("first beat taken with ENABLE at 0");
  write_register(ADDR_CTRL, 1);
  wait_started(job);
  write_register(ADDR_CTRL, 0);
  wait_finished(job);
  expect_irq_status(2'b01, "DONE after a stripe that lost ENABLE");
  clear_irq_status();
endtask

// ---------------------------------------------------------------------------------------------------
// 6. Register writes in every cycle around a stripe start
// ---------------------------------------------------------------------------------------------------

task automatic test_capture();
  int base[64];
  int changed[64];
  Job job;

  cycle_limit = 200000;
  flat_table(base, 0);

  // one write, one core cycle later each time, against a first beat offered at a fixed time:
  // HEIGHT 8 to 16, WIDTH 16 to 24, THRESHOLD[20] 0 to 0xFFFF and ENABLE 0 to 1
  for (int kind = 0; kind < 4; kind++) begin
    for (int offset = -12; offset <= 12; offset++) begin
      configure(kind == 1 ? 16 : 24, kind == 0 ? 8 : 16, base, kind != 3);
      core_cycles(10);
      job = make_flat_qp_job($sformatf("capture kind %0d offset %0d", kind, offset), 24, 16, PATTERN_NOISE, 20);
      fork
        begin
          core_cycles(20);
          send_job(job);
        end
        begin
          core_cycles(20 + offset);
          case (kind)
            0: write_register(ADDR_HEIGHT, 16);
            1: write_register(ADDR_WIDTH, 24);
            2: write_register(ADDR_THRESHOLD + 12'(4 * 20), 16'hFFFF);
            default: write_register(ADDR_CTRL, 1);
          endcase
        end
      join
      wait_idle();
      clear_irq_status();
      if (kind == 2) write_register(ADDR_THRESHOLD + 12'(4 * 20), 0);
    end
  end

  // ENABLE falling around a first beat: either the stripe runs or it waits for ENABLE again
  for (int offset = -8; offset <= 8; offset++) begin
    configure(16, 8, base, 1);
    core_cycles(10);
    job = make_job($sformatf("capture, ENABLE falls at offset %0d", offset), 16, 8, PATTERN_NOISE, 0, 63);
    fork
      begin
        core_cycles(20);
        send_job(job);
      end
      begin
        core_cycles(20 + offset);
        write_register(ADDR_CTRL, 0);
      end
    join
    core_cycles(100);
    if (!job.pixel_started) write_register(ADDR_CTRL, 1);
    wait_idle();
  end

  // a burst of table writes as fast as the slave takes them, across the first beat
  for (int round = 0; round < 3; round++) begin
    flat_table(base, 0);
    configure(32, 16, base, 1);
    random_table(changed);
    core_cycles(10);
    job = make_job("capture, table burst", 32, 16, PATTERN_NOISE, 0, 63);
    fork
      begin
        core_cycles(60 + 40 * round);
        send_job(job);
      end
      begin
        for (int i = 0; i < 64; i++) write_register(ADDR_THRESHOLD + 12'(4 * i), changed[i]);
      end
    join
    wait_idle();
  end
  clear_irq_status();
endtask

// ---------------------------------------------------------------------------------------------------
// 7. Malformed streams
// ---------------------------------------------------------------------------------------------------

task automatic test_malformed();
  int thresholds[64];
  Job job;
  Job next;
  Job junk;

  cycle_limit = 120000;
  realistic_table(thresholds);
  configure(32, 16, thresholds);

  // a clean stripe leaves STREAM_ERROR clear
  run_stripe("clean", 32, 16, PATTERN_NOISE, 0, 63, thresholds);
  expect_stream_error(0, "clean stripe");

  // pixel beats while idle, without tuser
  junk = make_job("idle pixel beats", 32, 8, PATTERN_NOISE, 0, 63);
  junk.expect_output = 0;
  junk.qp_data.delete();
  junk.pixel_user[0] = 0;
  junk.pixel_data = junk.pixel_data[0:4];
  send_job(junk);
  wait_idle();
  expect_stream_error(1, "pixel beats while idle");
  run_stripe("after idle pixel beats", 32, 16, PATTERN_NOISE, 0, 63, thresholds);
  expect_stream_error(0, "stripe after idle pixel beats");

  // QPs while no map is open
  junk = make_job("idle QPs", 32, 8, PATTERN_NOISE, 0, 63);
  junk.expect_output = 0;
  junk.pixel_data.delete();
  junk.qp_user[0] = 0;
  send_job(junk);
  wait_idle();
  expect_stream_error(1, "QPs while no map is open");
  run_stripe("after idle QPs", 32, 16, PATTERN_NOISE, 0, 63, thresholds);
  expect_stream_error(0, "stripe after idle QPs");

  // tlast missing at one row end and set in the middle of another
  job = make_job("wrong tlast", 32, 16, PATTERN_NOISE, 0, 63);
  job.pixel_last[3 * 4 + 3] = 0;
  job.pixel_last[5 * 4 + 1] = 1;
  send_job(job);
  wait_finished(job);
  expect_stream_error(1, "wrong tlast");

  // tuser on a beat in the middle of a stripe
  job = make_job("stray tuser", 32, 16, PATTERN_NOISE, 0, 63);
  job.pixel_user[21] = 1;
  send_job(job);
  wait_finished(job);
  expect_stream_error(1, "stray tuser");
  run_stripe("after stray tuser", 32, 16, PATTERN_NOISE, 0, 63, thresholds);
  expect_stream_error(0, "stripe after stray tuser");

  // a QP row two short: the missing blocks read QP 0
  job = make_job("short QP row", 32, 16, PATTERN_NOISE, 40, 63);
  job.qp_rows[1] = job.qp_rows[1][0:1];
  job.send_qp_rows();
  thresholds[0] = 0;
  configure(32, 16, thresholds);
  send_job(job);
  wait_finished(job);
  expect_stream_error(1, "short QP row");

  // A short top block row is also read, beside the full row below it, by passes 2 to 6. Clearing
  // STREAM_ERROR while pass 2 runs must therefore see it set again.
  configure(64, 16, thresholds);
  job = make_job("short top QP row", 64, 16, PATTERN_NOISE, 40, 63);
  job.qp_rows[0] = job.qp_rows[0][0:1];
  job.send_qp_rows();
  send_job(job);
  settle();
  while (!(current_job == job && beat_index >= 12)) @(posedge core_clk);
  clear_irq_status();
  wait_finished(job);
  expect_stream_error(1, "short top QP row, cleared in pass 2");
  configure(32, 16, thresholds);

  // a QP row three long: the extra QPs are never used
  job = make_job("long QP row", 32, 16, PATTERN_NOISE, 0, 30);
  for (int i = 0; i < 3; i++) job.qp_rows[0].push_back(63);
  job.send_qp_rows();
  send_job(job);
  wait_finished(job);
  clear_irq_status();

  // a map cut short by the next map's tuser: its stripe reads QP 0 past the two QPs it got, and
  // the new map goes to the stripe after
  job = make_job("map cut short by a tuser", 32, 16, PATTERN_NOISE, 0, 63);
  job.qp_rows.delete();
  job.qp_rows.push_back('{63, 63});
  job.qp_data = '{8'd63, 8'd63};
  job.qp_user = '{1'b1, 1'b0};
  job.qp_last = '{1'b0, 1'b0};
  foreach (job.pixel_qp_needed[i]) job.pixel_qp_needed[i] = 2;
  thresholds[63] = 16'hFFFF;
  thresholds[0] = 0;
  configure(32, 16, thresholds);
  send_job(job);
  next = make_job("map after a cut one", 32, 16, PATTERN_NOISE, 0, 63);
  send_job(next);
  wait_finished(next);
  expect_stream_error(1, "QP tuser while a map expects rows");

  // the same cut straight after a complete block row: the row already taken stays, the next reads QP 0
  job = make_job("map cut after a whole row", 32, 16, PATTERN_NOISE, 0, 63);
  job.qp_rows.delete();
  job.qp_rows.push_back('{63, 63, 63, 63});
  job.send_qp_rows();
  foreach (job.pixel_qp_needed[i]) job.pixel_qp_needed[i] = 4;
  send_job(job);
  next = make_job("map after a cut at a row end", 32, 16, PATTERN_NOISE, 0, 63);
  send_job(next);
  wait_finished(next);
  expect_stream_error(1, "QP tuser at the end of a block row while a map expects rows");

  // 96 QPs without tlast end a row at full width
  configure(768, 16, thresholds);
  job = make_job("QP row without tlast", 768, 16, PATTERN_NOISE, 0, 63);
  for (int i = 0; i < 96; i++) job.qp_last[i] = 0;
  send_job(job);
  wait_finished(job);
  expect_stream_error(1, "QP row without tlast");
  configure(32, 16, thresholds);
  run_stripe("after QP row without tlast", 32, 16, PATTERN_NOISE, 0, 63, thresholds);
  expect_stream_error(0, "stripe after QP row without tlast");

  // ENABLE holds back only a tuser beat, so idle beats without tuser are still taken
  write_register(ADDR_CTRL, 0);
  junk = make_job("idle pixel beats with ENABLE 0", 32, 8, PATTERN_NOISE, 0, 63);
  junk.expect_output = 0;
  junk.qp_data.delete();
  junk.pixel_user[0] = 0;
  junk.pixel_data = junk.pixel_data[0:4];
  send_job(junk);
  wait_idle();
  expect_stream_error(1, "pixel beats while idle with ENABLE 0");
  write_register(ADDR_CTRL, 1);
  run_stripe("after idle beats with ENABLE 0", 32, 16, PATTERN_NOISE, 0, 63, thresholds);
endtask

// ---------------------------------------------------------------------------------------------------
// 8. Core reset alone
// ---------------------------------------------------------------------------------------------------

task automatic test_reset_core();
  int thresholds[64];
  Job job;
  Job next;
  int count;
  int junk_count;
  logic [1:0] status;
  longint reset_cycle;

  cycle_limit = 200000;
  realistic_table(thresholds);
  configure(64, 24, thresholds);
  write_register(ADDR_IRQ_ENABLE, 3);

  // mid-traffic: input, output and register reads all moving
  job = make_job("cut by core reset", 64, 24, PATTERN_NOISE, 0, 63);
  next = make_job("after core reset", 64, 24, PATTERN_NATURAL, 0, 63);
  send_job(job);
  settle();
  while (!(current_job == job && beat_index >= 12)) @(posedge core_clk);
  junk_count = junk_beats;
  fork
    core_reset();
    begin
      for (int i = 0; i < 6; i++) expect_configuration("registers during a core reset");
    end
  join
  send_job(next);
  wait_finished(next);
  if (job.finished) fail("the stripe cut by a core reset was completed");
  expect_configuration("registers after a core reset");
  expect_register(ADDR_STATUS, 0, "BUSY after the stripe after a core reset");
  read_count(count);
  if (count != 1) fail($sformatf("STRIPE_COUNT %0d after a cut stripe and a whole one", count));
  read_irq_status(status);
  if (status[0] !== 1) fail("DONE not set by the stripe after a core reset");
  if (junk_beats > junk_count && status[1] !== 1) fail("beats dropped after a core reset did not set STREAM_ERROR");
  clear_irq_status();

  // core reset in each cycle around a first beat
  configure(16, 8, thresholds);
  read_count(count);
  for (int offset = -4; offset <= 6; offset++) begin
    job = make_job($sformatf("core reset at first beat %0d", offset), 16, 8, PATTERN_NOISE, 0, 63);
    next = make_job("after core reset at first beat", 16, 8, PATTERN_NOISE, 0, 63);
    fork
      begin
        core_cycles(10);
        send_job(job);
      end
      begin
        core_cycles(10 + offset);
        core_reset();
      end
    join
    core_cycles(30);
    send_job(next);
    wait_finished(next);
    wait_idle();
    count += job.finished + 1;
  end
  expect_register(ADDR_STRIPE_COUNT, count, "stripes around core resets at a first beat");
  clear_irq_status();

  // core reset in each cycle around a stripe's last output beat
  for (int offset = -4; offset <= 4; offset++) begin
    int first_count;
    int last_count;
    read_count(first_count);
    job = make_job($sformatf("core reset at last beat %0d", offset), 16, 8, PATTERN_NOISE, 0, 63);
    send_job(job);
    hold_last_beat(job);
    release_and_reset(4, 4 + offset, 0, reset_cycle);
    core_cycles(40);
    read_count(last_count);
    read_irq_status(status);
    // a last beat taken at the reset's first edge belongs to the abandoned stripe
    if (job.finished && job.done_cycle < reset_cycle) begin
      if (last_count != first_count + 1 || status[0] !== 1)
        fail($sformatf("last beat taken before a core reset: count %0d to %0d, DONE %0b", first_count, last_count, status[0]));
    end else if (last_count != first_count || status[0] !== 0) begin
      fail($sformatf("stripe abandoned by a core reset at offset %0d (last beat %s, reset first sampled at %0d): count %0d to %0d, DONE %0b",
                     offset, job.finished ? $sformatf("taken at %0d", job.done_cycle) : "not taken", reset_cycle,
                     first_count, last_count, status[0]));
    end
    clear_irq_status();
    next = make_job("after core reset at last beat", 16, 8, PATTERN_NOISE, 0, 63);
    send_job(next);
    wait_finished(next);
    wait_idle();
    clear_irq_status();
  end

  // idle core reset with a register write during it, then a beat in the first cycle after; the
  // counters restart and the cfg side keeps its state
  read_count(count);
  write_register(ADDR_IRQ_ENABLE, 1);
  run_stripe("before an idle core reset", 16, 8, PATTERN_NOISE, 0, 63, thresholds);
  fork
    core_reset();
    write_register(ADDR_WIDTH, 24);
  join
  cfg_cycles(4);
  expect_register(ADDR_STALL_CYCLES, 0, "STALL_CYCLES after a core reset");
  expect_register(ADDR_MAX_LATENCY, 0, "MAX_LATENCY after a core reset");
  expect_register(ADDR_STATUS, 0, "BUSY after a core reset");
  expect_register(ADDR_STRIPE_COUNT, count + 1, "STRIPE_COUNT across a core reset");
  expect_irq_status(2'b01, "IRQ_STATUS across a core reset");
  job = make_job("beat in the first cycle after a core reset", 24, 8, PATTERN_NOISE, 0, 63);
  send_job(job);
  wait_finished(job);
  expect_configuration("after an idle core reset");

  statistics_across_reset(0, thresholds);
endtask

// ---------------------------------------------------------------------------------------------------
// 9. Cfg reset alone
// ---------------------------------------------------------------------------------------------------

task automatic test_reset_cfg();
  int thresholds[64];
  int zeros[64];
  Job job;
  int count;
  logic [1:0] status;
  logic [31:0] data;
  longint reset_cycle;

  cycle_limit = 200000;
  flat_table(zeros, 0);
  random_table(thresholds);
  configure(64, 40, thresholds);
  write_register(ADDR_IRQ_ENABLE, 3);

  // mid-stripe: the stripe finishes with what it captured, the registers return to reset values
  job = make_job("stripe across a cfg reset", 64, 40, PATTERN_NOISE, 0, 63);
  send_job(job);
  settle();
  while (!(current_job == job && beat_index >= 8)) @(posedge core_clk);
  fork
    begin
      bit completed;
      axil_read(ADDR_WIDTH, data, completed);
    end
    cfg_reset();
  join
  expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after a cfg reset");
  expect_register(ADDR_STRIPE_COUNT, 0, "STRIPE_COUNT after a cfg reset");
  if (irq !== 0) fail("irq high straight after a cfg reset");
  if (job.finished) fail("bench: the stripe ended before the cfg reset checks");
  write_register(ADDR_IRQ_ENABLE, 1);
  expect_configuration("registers after a cfg reset");
  wait_finished(job);
  expect_irq_status(2'b01, "DONE of the stripe that crossed a cfg reset");
  expect_register(ADDR_STRIPE_COUNT, 1, "STRIPE_COUNT after the stripe that crossed a cfg reset");

  // an idle cfg reset must not count a stripe again
  cfg_reset();
  cfg_cycles(20);
  expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after an idle cfg reset");
  expect_register(ADDR_STRIPE_COUNT, 0, "STRIPE_COUNT after an idle cfg reset");
  configure(16, 8, thresholds);
  run_stripe("second stripe since the cfg reset", 16, 8, PATTERN_NOISE, 0, 63, thresholds);
  cfg_reset();
  cfg_cycles(20);
  expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after a second idle cfg reset");
  expect_register(ADDR_STRIPE_COUNT, 0, "STRIPE_COUNT after a second idle cfg reset");

  // cfg reset in each cycle around a register write and a first beat: the stripe either starts with
  // what was written or waits for the registers to be written again
  for (int offset = -6; offset <= 14; offset += 2) begin
    configure(16, 8, zeros);
    core_cycles(10);
    job = make_job($sformatf("cfg reset at first beat %0d", offset), 24, 16, PATTERN_NOISE, 0, 63);
    fork
      begin
        bit completed;
        axil_write(ADDR_HEIGHT, 16, 4'hF, completed);
        axil_write(ADDR_WIDTH, 24, 4'hF, completed);
        send_job(job);
      end
      begin
        core_cycles(14 + offset);
        cfg_reset();
      end
    join
    core_cycles(20);
    if (!job.pixel_started) configure(24, 16, thresholds);
    wait_idle();
    clear_irq_status();
  end

  // cfg reset in each cycle around a stripe's done toggle
  for (int offset = -12; offset <= 12; offset += 2) begin
    configure(16, 8, thresholds);
    job = make_job($sformatf("cfg reset at last beat %0d", offset), 16, 8, PATTERN_NOISE, 0, 63);
    send_job(job);
    hold_last_beat(job);
    release_and_reset(14, 14 + offset, 1, reset_cycle);
    core_cycles(40);
    read_count(count);
    read_irq_status(status);
    // counted only when the last beat comes after the reset and its pipeline, about 12 core cycles
    // from the first low edge; while the pin is low it is surely not counted
    if (count > 1 || count != int'(status[0]))
      fail($sformatf("cfg reset at last beat %0d: STRIPE_COUNT %0d with DONE %0b", offset, count, status[0]));
    else if (job.done_cycle < reset_cycle + 8 && count != 0)
      fail($sformatf("cfg reset at last beat %0d: a stripe done before the reset ended was counted", offset));
    else if (job.done_cycle > reset_cycle + 14 && count != 1)
      fail($sformatf("cfg reset at last beat %0d: a stripe done after the reset was lost", offset));
    clear_irq_status();
  end

  // an access in the first cycle after a cfg reset
  fork
    cfg_reset();
    begin
      settle();
      while (cfg_rst_n) @(posedge cfg_clk);
      while (!cfg_rst_n) @(posedge cfg_clk);
      write_register(ADDR_HEIGHT, 8);
    end
  join
  expect_configuration("write in the first cycle after a cfg reset");
  configure(16, 8, thresholds);
  run_stripe("after an access straight after a cfg reset", 16, 8, PATTERN_NOISE, 0, 63, thresholds);

  statistics_across_reset(1, thresholds);

  // A stripe whose last beat is taken while cfg_rst_n is low raises no DONE, but it is still copied
  pause_statistics();
  configure(16, 16, thresholds);
  job = make_job("statistics, last beat during a cfg reset", 16, 16, PATTERN_NATURAL, 0, 63);
  send_job(job);
  hold_last_beat(job);
  fork
    begin
      settle();
      cfg_rst_n = 0;
      repeat (12) @(posedge cfg_clk);
      settle();
      cfg_rst_n = 1;
    end
    begin
      cfg_cycles(4);
      settle();
      sink_hold = 0;
    end
  join
  if (!job.finished || job.done_cycle <= cfg_reset_seen || job.done_cycle >= cfg_reset_seen + 22)
    fail($sformatf("bench: the last beat (cycle %0d) did not fall inside the cfg reset (from %0d)", job.done_cycle, cfg_reset_seen));
  expect_statistics(job.figures, "after a stripe that ended during a cfg reset");
  read_count(count);
  read_irq_status(status);
  if (count != 0 || status[0] !== 0)
    fail($sformatf("stripe that ended during a cfg reset: STRIPE_COUNT %0d, DONE %0b", count, status[0]));
  statistics_paused = 0;
endtask

// ---------------------------------------------------------------------------------------------------
// 10. Both resets together
// ---------------------------------------------------------------------------------------------------

task automatic test_reset_both();
  int thresholds[64];
  Job job;
  Job next;
  int count;
  longint reset_cycle;
  logic [1:0] status;

  cycle_limit = 150000;
  realistic_table(thresholds);

  // both resets in each cycle around a first beat
  for (int offset = -4; offset <= 6; offset += 2) begin
    configure(16, 8, thresholds);
    job = make_job($sformatf("both resets at first beat %0d", offset), 16, 8, PATTERN_NOISE, 0, 63);
    fork
      begin
        core_cycles(10);
        send_job(job);
      end
      begin
        core_cycles(10 + offset);
        both_reset();
      end
    join
    core_cycles(30);
    configure(16, 8, thresholds);
    next = make_job("after both resets at first beat", 16, 8, PATTERN_NOISE, 0, 63);
    send_job(next);
    wait_finished(next);
    wait_idle();
  end

  // both resets in each cycle around a last beat
  for (int offset = -6; offset <= 6; offset += 2) begin
    configure(16, 8, thresholds);
    clear_irq_status();
    job = make_job($sformatf("both resets at last beat %0d", offset), 16, 8, PATTERN_NOISE, 0, 63);
    send_job(job);
    hold_last_beat(job);
    release_and_reset(10, 10 + offset, 2, reset_cycle);
    core_cycles(40);
    read_count(count);
    read_irq_status(status);
    if (count > 1 || count != int'(status[0]))
      fail($sformatf("both resets at last beat %0d: STRIPE_COUNT %0d with DONE %0b", offset, count, status[0]));
    else if (job.done_cycle >= 0 && job.done_cycle < reset_cycle - 4 && count != 0)
      fail($sformatf("both resets at last beat %0d: a stripe done before the reset was kept", offset));
    configure(16, 8, thresholds);
    run_stripe("after both resets at last beat", 16, 8, PATTERN_NOISE, 0, 63, thresholds);
    wait_idle();
  end

  // mid-traffic, with a beat and an access waiting for the first cycle after
  configure(40, 24, thresholds);
  clear_irq_status();
  job = make_job("cut by both resets", 40, 24, PATTERN_NOISE, 0, 63);
  send_job(job);
  settle();
  while (!(current_job == job && beat_index >= 6)) @(posedge core_clk);
  fork
    both_reset();
    begin
      settle();
      while (cfg_rst_n) @(posedge cfg_clk);
      while (!cfg_rst_n) @(posedge cfg_clk);
      write_register(ADDR_IRQ_ENABLE, 2);
    end
  join
  expect_configuration("after both resets");
  expect_register(ADDR_STRIPE_COUNT, 0, "STRIPE_COUNT after both resets");
  if (job.finished) fail("the stripe cut by both resets was completed");
  wait_idle();
  clear_irq_status();
  configure(40, 24, thresholds);
  run_stripe("after both resets", 40, 24, PATTERN_NATURAL, 0, 63, thresholds);
  expect_register(ADDR_STRIPE_COUNT, 1, "after the stripe after both resets");
  clear_irq_status();

  statistics_across_reset(2, thresholds);
endtask

// ---------------------------------------------------------------------------------------------------
// 11. Narrow stripes, where a pass waits for the carried rows of the one before
// ---------------------------------------------------------------------------------------------------

task automatic test_narrow();
  int widths[3] = '{8, 16, 24};
  int heights[5] = '{8, 16, 24, 40, 64};
  int thresholds[64];
  Job previous;
  Job job;

  cycle_limit = 150000;
  realistic_table(thresholds);
  for (int i = 0; i < 64; i++) write_register(ADDR_THRESHOLD + 12'(4 * i), thresholds[i]);
  write_register(ADDR_CTRL, 1);

  for (int round = 0; round < 2; round++) begin
    sink_ready_percent = round == 0 ? 100 : 40;
    pixel_gap_percent = round == 0 ? 0 : 20;
    foreach (widths[w]) begin
      foreach (heights[h]) begin
        if (previous != null) wait_started(previous);
        write_register(ADDR_WIDTH, widths[w]);
        write_register(ADDR_HEIGHT, heights[h]);
        job = make_job("narrow", widths[w], heights[h], round == 0 ? PATTERN_NATURAL : PATTERN_NOISE, 0, 63);
        send_job(job);
        previous = job;
      end
    end
  end

  // The sink stops at the start of row 7, a parked row, whose readout then ends while its last beats
  // wait in the normalizer. The fetch runs two passes on and reads row 17 from the same line-buffer
  // macro while row 7 is still being sent. At 16 wide every beat of the row would already have left.
  wait_idle();
  sink_ready_percent = 100;
  pixel_gap_percent = 0;
  write_register(ADDR_WIDTH, 32);
  write_register(ADDR_HEIGHT, 32);
  job = make_job("parked row held at the sink", 32, 32, PATTERN_NOISE, 0, 63);
  pause_job = job;
  pause_beat = 7 * 4;
  send_job(job);
  settle();
  while (!(current_job == job && beat_index == pause_beat)) @(posedge core_clk);
  core_cycles(600);
  pause_job = null;
  wait_finished(job);

  test_stalls();
endtask

// ---------------------------------------------------------------------------------------------------
// 12. STALL_CYCLES against the model, on stripes whose passes wait for carried words
// ---------------------------------------------------------------------------------------------------

// Pass 1 waits exactly as the model says, and no stripe waits longer than the model's whole count,
// in which every batch is ready at the 8-cycle gap.
task automatic test_stalls();
  int thresholds[64];
  logic [31:0] stall;
  Job job;

  if (LANES != STALL_LANES) begin
    fail($sformatf("the model's stall counts are for %0d lanes, not %0d", STALL_LANES, LANES));
    return;
  end

  // each stripe from idle, input always valid and output always ready, as the model assumes
  sink_ready_percent = 100;
  pixel_gap_percent = 0;
  realistic_table(thresholds);
  for (int i = 0; i < STALL_STRIPES; i++) begin
    wait_idle();
    configure(STALL_WIDTH[i], STALL_HEIGHT[i], thresholds);
    job = make_job("stall count", STALL_WIDTH[i], STALL_HEIGHT[i], PATTERN_NATURAL, 0, 63);
    send_job(job);
    wait_finished(job);
    cfg_cycles(8);
    read_register(ADDR_STALL_CYCLES, stall);
    $display("%0d x %0d: STALL_CYCLES %0d, model %0d in pass 1 and %0d in all", STALL_WIDTH[i], STALL_HEIGHT[i], stall,
             STALL_FIRST_PASS[i], STALL_EXPECTED[i]);
    if (stall < STALL_FIRST_PASS[i] || stall > STALL_EXPECTED[i])
      fail($sformatf("%s: STALL_CYCLES %0d, the model gives %0d to %0d", job.describe(), stall, STALL_FIRST_PASS[i],
                     STALL_EXPECTED[i]));
  end
endtask

// ---------------------------------------------------------------------------------------------------
// 13. Stripe statistics: back-to-back stripes and reads at the copy edge
// ---------------------------------------------------------------------------------------------------

task automatic test_statistics();
  // Passes of 8 and 32 wide end with a batch of one window, of 16 and 40 with two, of 24 and 48 with three.
  int widths[10] = '{16, 32, 24, 8, 48, 16, 8, 40, 32, 16};
  int heights[10] = '{16, 8, 8, 16, 16, 8, 8, 24, 8, 16};
  int patterns[10] = '{PATTERN_NATURAL, PATTERN_FLAT, PATTERN_NATURAL, PATTERN_NOISE, PATTERN_NATURAL, PATTERN_EXTREME,
                       PATTERN_NATURAL, PATTERN_FLAT, PATTERN_NATURAL, PATTERN_NOISE};
  int thresholds[64];
  Job jobs[10];
  int overlapped;
  longint shortest_gap;
  int hits[STATISTICS_COUNT];

  cycle_limit = 150000;
  pause_statistics();
  sink_ready_percent = 100;
  pixel_gap_percent = 0;
  qp_gap_percent = 0;
  realistic_table(thresholds);
  configure(widths[0], heights[0], thresholds);
  write_register(ADDR_IRQ_ENABLE, 1);
  clear_irq_status();
  foreach (jobs[k]) jobs[k] = make_job("back to back", widths[k], heights[k], patterns[k], 0, 63);

  // ENABLE stays at 1 and each stripe's beats wait at the input before the one ahead of it ends. Each
  // irq is answered by reading the four, which must hold the stripe that raised it while the next runs.
  overlapped = 0;
  fork
    begin
      foreach (jobs[k]) begin
        if (k > 0) begin
          wait_started(jobs[k - 1]);
          write_register(ADDR_WIDTH, widths[k]);
          write_register(ADDR_HEIGHT, heights[k]);
        end
        send_job(jobs[k]);
      end
    end
    begin
      foreach (jobs[k]) begin
        settle();
        while (irq !== 1 && !jobs[k].lost) @(posedge cfg_clk);
        if (jobs[k].lost) break;
        if (!jobs[k].finished) begin
          fail($sformatf("irq high before %s ended", jobs[k].describe()));
          break;
        end
        if (k + 1 < $size(jobs) && jobs[k + 1].pixel_started) overlapped++;
        expect_statistics(jobs[k].figures, $sformatf("after the irq of %s", jobs[k].describe()));
        if (k + 1 < $size(jobs) && jobs[k + 1].finished)
          fail($sformatf("bench: %s ended before the irq of the one ahead was answered", jobs[k + 1].describe()));
        clear_irq_status();
        cfg_cycles(2);
      end
    end
  join

  shortest_gap = -1;
  for (int k = 1; k < $size(jobs); k++) begin
    longint gap;
    gap = jobs[k].accepted_cycle - jobs[k - 1].done_cycle;
    if (shortest_gap < 0 || gap < shortest_gap) shortest_gap = gap;
  end
  $display("statistics: %0d of %0d irqs answered while the next stripe ran, first beats from %0d cycles after a last beat",
           overlapped, $size(jobs) - 1, shortest_gap);
  if (overlapped == 0) fail("bench: no irq was answered while the next stripe ran");

  // A read whose data is registered at the copy edge gives the figure from before it, and the next
  // read the new one. The figure before is either a stripe's or the zeros of a core reset, which also
  // separates MAX_LATENCY, since every stripe gives the same latency.
  wait_idle();
  clear_irq_status();
  foreach (hits[i]) hits[i] = 0;
  foreach (STATISTICS_ADDRESSES[index]) begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 6; offset++) begin
        Job whole;
        Job job;
        Figures previous;
        logic [31:0] first;
        logic [31:0] second;
        longint first_edge;
        longint second_edge;
        bit completed;
        bit differs;

        wait_idle();
        if (kind == 0) begin
          configure(16, 16, thresholds);
          whole = make_job("before a read at the copy edge", 16, 16, PATTERN_NATURAL, 0, 63);
          send_job(whole);
          wait_finished(whole);
          previous = whole.figures;
        end else begin
          core_reset();
          previous = null;
        end
        cfg_cycles(4);
        configure(24, 8, thresholds);
        job = make_job($sformatf("read at the copy edge, %s, offset %0d", STATISTICS_NAMES[index], offset), 24, 8,
                       PATTERN_NOISE, 0, 63);
        send_job(job);

        // the four hold the figures from before while the stripe runs
        wait_started(job);
        expect_statistics(previous, "during the stripe after");
        hold_last_beat(job);

        fork
          begin
            core_cycles(offset);
            settle();
            sink_hold = 0;
          end
          begin
            axil_read(STATISTICS_ADDRESSES[index], first, completed, statistics_random);
            first_edge = read_handshake_cycle + 2;
          end
        join
        axil_read(STATISTICS_ADDRESSES[index], second, completed, statistics_random);
        second_edge = read_handshake_cycle + 2;
        wait_finished(job);

        if (first_edge <= job.done_cycle + 1) begin
          if (previous == null ? first !== 0 : !previous.allows(index, first))
            fail($sformatf("%s registered at edge %0d, last beat at %0d: read %0d, not the figure from before",
                           STATISTICS_NAMES[index], first_edge, job.done_cycle, first));
        end else if (!job.figures.allows(index, first)) begin
          fail($sformatf("%s registered at edge %0d, last beat at %0d: read %0d, not the new figure",
                         STATISTICS_NAMES[index], first_edge, job.done_cycle, first));
        end
        if (second_edge > job.done_cycle + 1 && !job.figures.allows(index, second))
          fail($sformatf("%s registered at edge %0d, last beat at %0d: read %0d, not the new figure",
                         STATISTICS_NAMES[index], second_edge, job.done_cycle, second));
        if (previous == null) differs = !job.figures.allows(index, 0);
        else differs = previous.values[index].size() != 0 && !job.figures.allows(index, previous.values[index][0]);
        if (first_edge == job.done_cycle + 1 && differs) hits[index]++;
        if (verbose)
          $display("%s: read registered at %0d and %0d, last beat %0d, read %0d then %0d", STATISTICS_NAMES[index],
                   first_edge, second_edge, job.done_cycle, first, second);
        expect_statistics(job.figures, "after a read at the copy edge");
        clear_irq_status();
      end
    end
  end
  foreach (hits[i]) begin
    $display("statistics: %0d reads of %s registered at the copy edge", hits[i], STATISTICS_NAMES[i]);
    if (hits[i] == 0)
      fail($sformatf("bench: no read of %s was registered at a copy edge between different figures", STATISTICS_NAMES[i]));
  end
  statistics_paused = 0;
endtask

// ---------------------------------------------------------------------------------------------------
// 14. Every threshold at 0 on noise, so that every lane finishes each batch with N = 63
// ---------------------------------------------------------------------------------------------------

// Uniform noise leaves an AC coefficient at exactly 0 in about one window in fifty. Such windows are
// drawn again until every window of the stripe keeps all 63.
function automatic Job make_full_noise_job(string name, int width, int height);
  Job job;
  int qp_map[$];
  int block[8][8];
  int recon[8][8];
  int weight;
  int count;
  int short_windows;
  int rounds;

  job = new(job_count, name);
  job_count++;
  for (int i = 0; i < width * height; i++) job.samples.push_back(random.range(0, 1023));

  rounds = 0;
  do begin
    short_windows = 0;
    for (int r0 = 0; r0 <= height - 8; r0 += 2) begin
      for (int c0 = 0; c0 <= width - 8; c0 += 2) begin
        for (int r = 0; r < 8; r++)
          for (int c = 0; c < 8; c++)
            block[r][c] = job.samples[(r0 + r) * width + c0 + c];
        window_result(block, 0, recon, weight, count);
        if (count != 63) begin
          short_windows++;
          for (int r = 0; r < 8; r++)
            for (int c = 0; c < 8; c++)
              job.samples[(r0 + r) * width + c0 + c] = random.range(0, 1023);
        end
      end
    end
    rounds++;
  end while (short_windows != 0 && rounds < 20);
  if (short_windows != 0) fail($sformatf("bench: %s still has %0d windows with N below 63", job.describe(), short_windows));

  job.build_beats(width, height);
  for (int i = 0; i < (width / 8) * (height / 8); i++) qp_map.push_back(random.range(0, 255));
  job.build_qp(qp_map);
  return job;
endfunction

task automatic test_zero_thresholds();
  // 24 and 48 wide fill every batch, 16 leaves two windows in a pass's last batch and 32 one
  int widths[6] = '{24, 48, 16, 32, 768, 24};
  int heights[6] = '{16, 24, 16, 8, 16, 40};
  int thresholds[64];
  Job jobs[6];

  cycle_limit = 100000;
  pause_statistics();
  sink_ready_percent = 100;
  pixel_gap_percent = 0;
  qp_gap_percent = 0;
  flat_table(thresholds, 0);
  configure(widths[0], heights[0], thresholds);
  write_register(ADDR_IRQ_ENABLE, 1);
  clear_irq_status();
  foreach (jobs[k]) jobs[k] = make_full_noise_job("every threshold 0 on noise", widths[k], heights[k]);

  // Stripes follow back to back, and each irq is answered by reading the four.
  fork
    begin
      foreach (jobs[k]) begin
        if (k > 0) begin
          wait_started(jobs[k - 1]);
          write_register(ADDR_WIDTH, widths[k]);
          write_register(ADDR_HEIGHT, heights[k]);
        end
        send_job(jobs[k]);
      end
    end
    begin
      foreach (jobs[k]) begin
        int windows;
        settle();
        while (irq !== 1 && !jobs[k].lost) @(posedge cfg_clk);
        if (jobs[k].lost) break;
        if (!jobs[k].finished) begin
          fail($sformatf("irq high before %s ended", jobs[k].describe()));
          break;
        end
        windows = (widths[k] / 2 - 3) * (heights[k] / 2 - 3);
        if (!jobs[k].figures.allows(2, 63 * windows) || !jobs[k].figures.allows(3, 0))
          fail($sformatf("bench: the model gives %s for AC_SURVIVORS of %s, not 63 in each of %0d windows",
                         jobs[k].figures.expected(2), jobs[k].describe(), windows));
        expect_statistics(jobs[k].figures, $sformatf("after the irq of %s", jobs[k].describe()));
        clear_irq_status();
        cfg_cycles(2);
      end
    end
  join
  statistics_paused = 0;
endtask

// ---------------------------------------------------------------------------------------------------
// 15. Output rate behind a sink that is ready one cycle in five or six, or in bursts
// ---------------------------------------------------------------------------------------------------

// Most cycles a W x H stripe may take, first input beat to last output beat, with a sink that takes
// sink samples a cycle. Nothing leaves before the first output beat, so the fill is taken as measured.
// Rows 0 to H-7 come from the passes and leave no faster than the block makes them (LANES/2 samples
// a cycle) or the sink takes them (8 samples a ready cycle). The six flushed rows leave at about 2
// samples a cycle with the sink always ready, and again no faster than the sink. We add 5% to the
// two for the row changes.
function automatic longint sink_rate_bound(Job job, int width, int height, real sink);
  real pass_rate;
  real flush_rate;
  real rows;
  real flush;

  pass_rate = real'(LANES) / 2.0 < sink ? real'(LANES) / 2.0 : sink;
  flush_rate = 2.0 < sink ? 2.0 : sink;
  rows = real'((height - 6) * width - 8) / pass_rate;
  flush = real'(6 * width) / flush_rate;
  return job.first_output_cycle - job.accepted_cycle + 1 + longint'(1.05 * (rows + flush));
endfunction

// Cycles an ideal block would take behind the recorded ready pattern: it makes each beat when the
// always-ready stripe made it, counted from its own first input beat, and holds any number of beats.
// A sink ready in bursts can bunch its ready cycles so that no block reaches the bound at the sink's
// average rate, so the bursty stripe is judged against this block instead.
function automatic longint ideal_block_cycles(Job job, longint log_start, longint always_accepted);
  longint t;
  longint taken;
  taken = -1;
  t = job.accepted_cycle;
  foreach (beat_cycles[k]) begin
    longint made;
    made = job.accepted_cycle + beat_cycles[k] - always_accepted;
    if (t < made) t = made;
    while (t - log_start < ready_log.size() && !ready_log[t - log_start]) t++;
    if (t - log_start >= ready_log.size()) return -1;
    taken = t;
    t++;
  end
  return taken - job.accepted_cycle + 1;
endfunction

task automatic test_sink_rate();
  // period 0 stands for the bursts, whose rate is measured over the stripe
  int periods[4] = '{5, 6, 1, 0};
  int thresholds[64];
  longint always_accepted;
  Job job;

  cycle_limit = 150000;
  pause_statistics();
  both_reset();
  core_cycles(6);
  sink_ready_percent = 100;
  pixel_gap_percent = 0;
  qp_gap_percent = 0;
  bready_percent = 100;
  rready_percent = 100;
  flat_table(thresholds, 0);
  configure(768, 40, thresholds);
  statistics_paused = 0;

  // each stripe from idle, input valid in every cycle once its QP row is in
  foreach (periods[i]) begin
    string sink;
    longint cycles;
    longint bound;
    real offered;
    longint sink_start;

    wait_idle();
    sink_ready_period = periods[i];
    sink_bursts = periods[i] == 0;
    pixel_idle_cycles = 0;
    sink_ready_cycles = 0;
    sink_start = core_cycle;
    sink = periods[i] == 1 ? "sink always ready"
         : periods[i] == 0 ? "sink ready in bursts" : $sformatf("sink ready 1 cycle in %0d", periods[i]);
    job = make_job(sink, 768, 40, PATTERN_NOISE, 0, 63);
    if (periods[i] == 1) beat_cycles.delete();
    record_beats = periods[i] == 1;
    ready_log.delete();
    record_ready = periods[i] == 0;
    send_job(job);
    wait_finished(job);
    record_beats = 0;
    record_ready = 0;
    if (periods[i] == 1) always_accepted = job.accepted_cycle;
    if (!job.finished) begin
      fail($sformatf("%s did not complete, so its rate is not known", job.describe()));
      continue;
    end

    if (pixel_idle_cycles != 0)
      fail($sformatf("bench: the pixel input of %s was idle in %0d cycles", job.describe(), pixel_idle_cycles));
    cycles = job.done_cycle - job.accepted_cycle + 1;
    offered = periods[i] == 0 ? 8.0 * real'(sink_ready_cycles) / real'(core_cycle - sink_start)
                              : 8.0 / real'(periods[i]);
    bound = sink_rate_bound(job, 768, 40, offered);
    $display("sink_rate: %s (offers %.2f samples a cycle), 768 x 40 in %0d core cycles with the first output beat in cycle %0d, bound %0d",
             sink, offered, cycles, job.first_output_cycle - job.accepted_cycle + 1, bound);
    if (periods[i] == 0) begin
      longint ideal;
      ideal = ideal_block_cycles(job, ready_start, always_accepted);
      if (ideal < 0) begin
        fail($sformatf("%s: the ideal block did not finish within the recorded ready pattern", job.describe()));
        continue;
      end
      $display("sink_rate: %s, an ideal block behind the same pattern takes %0d core cycles, bound %0d at 2%% above it",
               sink, ideal, ideal + ideal / 50);
      bound = ideal + ideal / 50;
    end
    if (cycles > bound)
      fail($sformatf("%s: %0d core cycles from first input beat to last output beat, above the %0d that the sink allows",
                     job.describe(), cycles, bound));
  end
  sink_ready_period = 0;
  sink_bursts = 0;
endtask

// ---------------------------------------------------------------------------------------------------
// 16. Pass rate and narrow stripes, with the input always valid and the sink always ready
// ---------------------------------------------------------------------------------------------------

// Cycles from the edge that takes the first input beat to the edge that takes the last output beat,
// one stripe from idle at threshold 0
task automatic timed_stripe(int width, int height, output longint cycles);
  int thresholds[64];
  Job job;

  wait_idle();
  flat_table(thresholds, 0);
  configure(width, height, thresholds);
  job = make_job("timed stripe", width, height, PATTERN_NOISE, 0, 63);
  send_job(job);
  wait_finished(job);
  cycles = job.finished ? job.done_cycle - job.accepted_cycle : -1;
  if (!job.finished) fail($sformatf("%s did not complete, so its cycles are not known", job.describe()));
endtask

// Eight more passes take 8 x 8 x NB cycles once passes run back to back, and the narrow stripes take
// no longer than the specification's figures at three lanes.
task automatic test_pass_rate();
  int widths[3] = '{56, 64, 72};
  int narrow_widths[4] = '{16, 24, 48, 64};
  int narrow_heights[4] = '{16, 16, 24, 40};
  longint narrow_figures[4] = '{392, 438, 857, 1710};

  cycle_limit = 150000;
  pause_statistics();
  both_reset();
  core_cycles(6);
  sink_ready_percent = 100;
  sink_ready_period = 0;
  sink_bursts = 0;
  pixel_gap_percent = 0;
  qp_gap_percent = 0;
  bready_percent = 100;
  rready_percent = 100;
  statistics_paused = 0;

  foreach (widths[i]) begin
    longint short_stripe;
    longint long_stripe;
    longint batches;

    batches = (widths[i] / 2 - 3 + LANES - 1) / LANES;
    timed_stripe(widths[i], 24, short_stripe);
    timed_stripe(widths[i], 40, long_stripe);
    $display("pass_rate: %0d x 24 in %0d cycles, %0d x 40 in %0d, eight more passes in %0d against %0d", widths[i],
             short_stripe, widths[i], long_stripe, long_stripe - short_stripe, 64 * batches);
    if (long_stripe - short_stripe != 64 * batches)
      fail($sformatf("pass_rate: eight more passes at %0d wide took %0d cycles, not %0d", widths[i],
                     long_stripe - short_stripe, 64 * batches));
  end

  if (LANES != 3) begin
    fail($sformatf("pass_rate: the narrow stripes' figures are for 3 lanes, not %0d", LANES));
    return;
  end
  foreach (narrow_widths[i]) begin
    longint cycles;

    timed_stripe(narrow_widths[i], narrow_heights[i], cycles);
    $display("pass_rate: %0d x %0d in %0d cycles, figure %0d", narrow_widths[i], narrow_heights[i], cycles,
             narrow_figures[i]);
    if (cycles > narrow_figures[i])
      fail($sformatf("pass_rate: %0d x %0d took %0d cycles, above the figure of %0d", narrow_widths[i],
                     narrow_heights[i], cycles, narrow_figures[i]));
  end
endtask
