// Stripe statistics for the picture-quality firmware: the sum of the survivor counts N over a stripe
// (AC_SURVIVORS) and the number of its windows with N = 0 (FLAT_WINDOWS). A lane's count is taken
// only in a cycle in which that lane's own count_done is high, because the last batch of a pass can
// leave a lane idle with an old count standing. The running sums restart with each stripe and are
// copied at its end, with the stall count and the worst window latency, into outputs that hold
// until the next stripe ends.
module dnr_stripe_stats #(
  parameter int LANES = dnr_pkg::LANES
) (
  input  logic               clk,
  input  logic               rst_n,

  // lanes
  input  logic [LANES*6-1:0] lane_count,
  input  logic [LANES-1:0]   lane_count_done,

  // stripe control and running figures
  input  logic               stripe_start,
  input  logic               stripe_busy,
  input  logic [31:0]        stall_cycles,
  input  logic [7:0]         max_latency,

  // figures of the last completed stripe
  output logic [25:0]        stripe_survivors,
  output logic [19:0]        stripe_flat_windows,
  output logic [31:0]        stripe_stall_cycles,
  output logic [7:0]         stripe_max_latency
);

  localparam int ADD_BITS = $clog2(63 * LANES + 1);
  localparam int FLAT_ADD_BITS = $clog2(LANES + 1);

  // The low segments hold 8 and 5 bits. A segment of b bits that takes at most 2^b in a cycle
  // never carries more than one, so the low segments must take 63 * LANES and LANES.
  if (63 * LANES > 256 || LANES > 32) begin : g_segment_check
    $error("dnr_stripe_stats: low sum segments too narrow for %0d lanes", LANES);
  end

  // lane counts, one register stage
  logic [LANES*6-1:0] count_q;
  logic [LANES-1:0]   count_done_q;

  always_ff @(posedge clk) begin
    count_q <= lane_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_done_q <= '0;
    end else begin
      count_done_q <= lane_count_done;
    end
  end

  // this cycle's windows
  logic [ADD_BITS-1:0]      add_survivors;
  logic [FLAT_ADD_BITS-1:0] add_flat;

  always_comb begin
    add_survivors = '0;
    add_flat = '0;
    for (int l = 0; l < LANES; l++) begin
      if (count_done_q[l]) begin
        add_survivors = add_survivors + ADD_BITS'(count_q[6*l +: 6]);
        add_flat = add_flat + FLAT_ADD_BITS'(count_q[6*l +: 6] == 6'd0);
      end
    end
  end

  logic [ADD_BITS-1:0]      add_survivors_q;
  logic [FLAT_ADD_BITS-1:0] add_flat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_survivors_q <= '0;
      add_flat_q <= '0;
    end else begin
      add_survivors_q <= add_survivors;
      add_flat_q <= add_flat;
    end
  end

  // running sums
  // A stripe holds at most 381 by 2,041 windows, so neither sum can wrap. Each segment's carry
  // goes into the next segment a cycle later to keep long carry chains out of one cycle. The sums
  // are whole six cycles after the last window's count_done, long before the stripe's last beat.
  logic [25:0] survivor_sum;
  logic [3:1]  survivor_carry;
  logic [19:0] flat_sum;
  logic [3:1]  flat_carry;

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      survivor_sum <= '0;
      survivor_carry <= '0;
      flat_sum <= '0;
      flat_carry <= '0;
    end else begin
      {survivor_carry[1], survivor_sum[7:0]} <= {1'b0, survivor_sum[7:0]} + 9'(add_survivors_q);
      {survivor_carry[2], survivor_sum[13:8]} <= {1'b0, survivor_sum[13:8]} + 7'(survivor_carry[1]);
      {survivor_carry[3], survivor_sum[19:14]} <= {1'b0, survivor_sum[19:14]} + 7'(survivor_carry[2]);
      survivor_sum[25:20] <= survivor_sum[25:20] + 6'(survivor_carry[3]);
      {flat_carry[1], flat_sum[4:0]} <= {1'b0, flat_sum[4:0]} + 6'(add_flat_q);
      {flat_carry[2], flat_sum[9:5]} <= {1'b0, flat_sum[9:5]} + 6'(flat_carry[1]);
      {flat_carry[3], flat_sum[14:10]} <= {1'b0, flat_sum[14:10]} + 6'(flat_carry[2]);
      flat_sum[19:15] <= flat_sum[19:15] + 5'(flat_carry[3]);
    end
  end

  // stripe end
  // The fetch's busy flag falls on the edge that takes the last output beat, so the copy is made
  // one edge later. The next stripe's first beat comes two edges after the last output beat at
  // the earliest, and its running figures restart one edge after that.
  logic busy_seen;
  logic stripe_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= stripe_busy;
    end
  end

  assign stripe_end = busy_seen && !stripe_busy;

  // held figures
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_survivors <= '0;
      stripe_flat_windows <= '0;
      stripe_stall_cycles <= '0;
      stripe_max_latency <= '0;
    end else if (stripe_end) begin
      stripe_survivors <= survivor_sum;
      stripe_flat_windows <= flat_sum;
      stripe_stall_cycles <= stall_cycles;
      stripe_max_latency <= max_latency;
    end
  end

endmodule
