// Stripe statistics unit testbench, held figures against sums kept here
module tb_stats;

`ifdef LANES
  localparam int LANES = `LANES;
`else
  localparam int LANES = 3;
`endif

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [LANES*6-1:0] lane_count = '0;
  logic [LANES-1:0]   lane_count_done = '0;
  logic               stripe_start = 1'b0;
  logic               stripe_busy = 1'b0;
  logic [31:0]        stall_cycles = '0;
  logic [7:0]         max_latency = '0;
  logic [25:0]        stripe_survivors;
  logic [19:0]        stripe_flat_windows;
  logic [31:0]        stripe_stall_cycles;
  logic [7:0]         stripe_max_latency;

  dnr_stripe_stats #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lane_count          (lane_count),
    .lane_count_done     (lane_count_done),
    .stripe_start        (stripe_start),
    .stripe_busy         (stripe_busy),
    .stall_cycles        (stall_cycles),
    .max_latency         (max_latency),
    .stripe_survivors    (stripe_survivors),
    .stripe_flat_windows (stripe_flat_windows),
    .stripe_stall_cycles (stripe_stall_cycles),
    .stripe_max_latency  (stripe_max_latency)
  );

  int errors = 0;
  longint expect_survivors;
  longint expect_flat;
  logic [31:0] expect_stall;
  logic [7:0] expect_latency;

  task automatic check(string what);
    if (stripe_survivors !== 26'(expect_survivors) || stripe_flat_windows !== 20'(expect_flat)
        || stripe_stall_cycles !== expect_stall || stripe_max_latency !== expect_latency) begin
      errors++;
      $display("FAIL %s: survivors %0d flat %0d stall %0d latency %0d, expected %0d %0d %0d %0d",
               what, stripe_survivors, stripe_flat_windows, stripe_stall_cycles, stripe_max_latency,
               expect_survivors, expect_flat, expect_stall, expect_latency);
    end
  endtask

  // One batch: every lane with a window raises count_done for one cycle, in lockstep. Idle lanes
  // keep a stale count, and between batches the counts change freely with done low.
  task automatic batch(int windows, int mode, inout longint survivors, inout longint flat);
    int n;
    for (int l = 0; l < LANES; l++) begin
      if (l < windows) begin
        case (mode)
          0: n = 63;
          1: n = $urandom_range(1, 0) == 0 ? 0 : $urandom_range(63, 0);
          default: n = 0;
        endcase
        lane_count[6*l +: 6] <= 6'(n);
        lane_count_done[l] <= 1'b1;
        survivors += n;
        flat += n == 0;
      end else begin
        lane_count_done[l] <= 1'b0;
      end
    end
    @(posedge clk);
    lane_count_done <= '0;
    for (int l = 0; l < LANES; l++) begin
      lane_count[6*l +: 6] <= 6'($urandom);
    end
    repeat (7 + $urandom_range(mode == 0 ? 0 : 3, 0)) @(posedge clk);
  endtask

  // A stripe of passes whose last batch holds 1 to LANES windows
  task automatic stripe(int passes, int batches, int mode);
    longint survivors;
    longint flat;
    survivors = 0;
    flat = 0;
    stripe_start <= 1'b1;
    stripe_busy <= 1'b1;
    @(posedge clk);
    stripe_start <= 1'b0;
    for (int p = 0; p < passes; p++) begin
      for (int b = 0; b < batches; b++) begin
        batch(b == batches - 1 ? $urandom_range(LANES, 1) : LANES, mode, survivors, flat);
      end
    end
    stall_cycles <= $urandom;
    max_latency <= 8'($urandom);
    repeat (20) @(posedge clk);

    // the held figures still show the stripe before
    check("before the stripe's end");

    stripe_busy <= 1'b0;
    @(posedge clk);
    expect_stall = stall_cycles;
    expect_latency = max_latency;
    @(posedge clk);
    #0.1;
    expect_survivors = survivors;
    expect_flat = flat;
    check($sformatf("stripe of %0d passes, mode %0d", passes, mode));
    stall_cycles <= $urandom;
    max_latency <= 8'($urandom);
    repeat (3) @(posedge clk);
  endtask

  initial begin
    expect_survivors = 0;
    expect_flat = 0;
    expect_stall = 0;
    expect_latency = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    check("after reset");

    // every window at N = 63, all lanes finishing together, carries through every segment
    stripe(40, 500, 0);
    // random counts with stale counts on idle lanes
    stripe(30, 100, 1);
    stripe(1, 3, 1);
    // flat windows alone
    stripe(40, 500, 2);
    stripe(2, 50, 0);

    // a reset clears the held figures
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    #0.1;
    expect_survivors = 0;
    expect_flat = 0;
    expect_stall = 0;
    expect_latency = 0;
    check("after the second reset");

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
