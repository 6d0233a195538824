// Unit testbench of dnr_divider against the output formula.
`timescale 1ns / 1ps

module divider_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [7:0]  in_tag = '0;
  logic [33:0] in_sum = '0;
  logic        out_valid;
  logic [7:0]  out_tag;
  logic [9:0]  out_sample;

  always #0.5 clk = !clk;

  dnr_divider #(.TAG_BITS(8)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .in_sum    (in_sum),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_sample(out_sample)
  );

  function automatic int expected(input int weight, input int sum);
    longint numerator = 2 * longint'(sum) + longint'(weight);
    longint divisor = 2 * longint'(weight);
    longint quotient = numerator / divisor;
    if (numerator % divisor != 0 && numerator < 0) quotient--;
    if (quotient < 0) return 0;
    if (quotient > 1023) return 1023;
    return int'(quotient);
  endfunction

  int queue_weight [$];
  int queue_sum [$];
  int sent = 0;
  int received = 0;
  int errors = 0;
  int clipped_low = 0;
  int clipped_high = 0;
  int ties = 0;

  always @(posedge clk) begin
    if (out_valid) begin
      int weight;
      int sum;
      int want;
      weight = queue_weight.pop_front();
      sum = queue_sum.pop_front();
      want = expected(weight, sum);
      received++;
      if (out_sample !== 10'(want) || out_tag !== 8'(received - 1)) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL Sw=%0d S=%0d: got %0d tag %0d, expected %0d tag %0d", weight, sum, out_sample,
                   out_tag, want, 8'(received - 1));
        end
      end
    end
  end

  task automatic send(input int weight, input int sum);
    @(negedge clk);
    in_valid = 1'b1;
    in_sum = {11'(weight), 23'(sum)};
    in_tag = 8'(sent);
    sent++;
    queue_weight.push_back(weight);
    queue_sum.push_back(sum);
    if (sum < 0) clipped_low++;
    if (expected(weight, sum) == 1023 && 2 * longint'(sum) + weight >= 2048 * longint'(weight)) clipped_high++;
    if (weight % 2 == 0 && sum >= 0 && sum % weight == weight / 2) ties++;
    if ($urandom_range(0, 15) == 0) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  localparam int S_MIN = -(1 << 22);
  localparam int S_MAX = (1 << 22) - 1;

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int weight = 1; weight <= 1024; weight++) begin
      // edges
      send(weight, S_MIN);
      send(weight, S_MAX);
      send(weight, 0);
      send(weight, -1);
      send(weight, 1);
      // exact halves at the bottom, in the middle and at the clip
      send(weight, weight / 2);
      send(weight, weight / 2 - 1);
      send(weight, 511 * weight + weight / 2);
      send(weight, 511 * weight + weight / 2 - 1);
      send(weight, 1023 * weight + weight / 2);
      send(weight, 1023 * weight + weight / 2 - 1);
      send(weight, 1024 * weight);
      send(weight, -(weight / 2));
      // random sums in the output range and over the whole field
      for (int i = 0; i < 24; i++) send(weight, $urandom_range(0, 1024 * weight));
      for (int i = 0; i < 8; i++) send(weight, int'($urandom_range(0, (1 << 23) - 1)) - (1 << 22));
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (20) @(posedge clk);

    if (received != sent) begin
      errors++;
      $display("FAIL sent %0d, received %0d", sent, received);
    end
    $display("divider_tb: %0d results, %0d negative, %0d clipped high, %0d exact halves, %0d errors",
             received, clipped_low, clipped_high, ties, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
