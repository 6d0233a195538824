// Random run of the mutant 4 miter, built with --assert: +seed=N +cycles=N
module mutant_4_random_tb;
  logic         clk = 1'b0;
  logic         rst_n;
  logic         start_request;
  logic         issue_request;
  logic         flush_ready;
  logic [9:0]   width_request;
  logic [11:0]  height_request;
  logic [339:0] drain_data;

  longint cycle = 0;
  longint cycles = 200000;
  int seed = 1;
  int state;
  int stripes = 0;
  int batches = 0;
  int extra_writes = 0;
  int late_reads = 0;
  int fills = 0;
  int flush_words = 0;
  int pending = 0;

  mutant_4_miter u_miter (.*);

  always #5 clk = ~clk;

  // reset as the miter assumes it
  assign rst_n = u_miter.age >= 3'd4;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    state = seed;
  end

  // One generator for the whole bench, so that +seed alone decides a run.
  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + $unsigned($random(state)) % (high - low + 1);
  endfunction

  // Most stripes are short, one in eight may be up to 4,095 rows high.
  always @(negedge clk) begin
    start_request <= pick(0, 399) == 0;
    width_request <= 10'(pick(0, 1023));
    height_request <= 12'(pick(0, 7) == 0 ? pick(0, 4095) : pick(8, 48));
    issue_request <= pick(0, 9) < 7;
    flush_ready <= pick(0, 9) < 8;
    for (int i = 0; i < 10; i++) begin
      drain_data[i * 34 +: 34] <= {$random(state), $random(state)};
    end
  end

  // counts of what the miter compared
  always @(posedge clk) begin
    cycle <= cycle + 1;
    stripes += int'(u_miter.stripe_start);
    batches += int'(u_miter.batch_issue);
    extra_writes += int'(u_miter.extra_write);
    late_reads += int'(u_miter.enable[0][7] && !u_miter.write[0][7] && !(u_miter.enable[1][7] && !u_miter.write[1][7]));
    fills += int'(|u_miter.fill_used && u_miter.fill_r0[2:0] + u_miter.fill_row == 3'd7);
    flush_words += int'(u_miter.flush_valid[0] && u_miter.flush_row[0][2:0] == 3'd7);
    if (rst_n && !u_miter.u_design.flush_active && int'(u_miter.u_design.read_pending[7]) > pending) begin
      pending = int'(u_miter.u_design.read_pending[7]);
    end
    if (cycle == cycles) begin
      $display("seed %0d: %0d cycles, %0d stripes, %0d batches, %0d extra writes, %0d late reads of macro 7, %0d fills and %0d flush words from macro 7, read_pending[7] at most %0d outside the flush",
        seed, cycles, stripes, batches, extra_writes, late_reads, fills, flush_words, pending);
      $finish;
    end
  end

endmodule
