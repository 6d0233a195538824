// Random run of the release lane against the lane with mutant 110: +seed=N +cycles=N
module mutant_110_random_tb;
  import dnr_pkg::*;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        in_valid = 1'b0;
  logic                        in_first = 1'b0;
  logic [8*SAMPLE_BITS-1:0]    in_row = '0;
  logic [THRESHOLD_BITS-1:0]   in_threshold = '0;

  logic [1:0]                  out_valid;
  logic [1:0]                  out_first;
  logic [1:0][8*WX_BITS-1:0]   out_wx;
  logic [1:0][WEIGHT_BITS-1:0] out_weight;
  logic [1:0][5:0]             survivors;
  logic [1:0]                  survivors_valid;

  dnr_lane u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_row          (in_row),
    .in_threshold    (in_threshold),
    .out_valid       (out_valid[0]),
    .out_first       (out_first[0]),
    .out_wx          (out_wx[0]),
    .out_weight      (out_weight[0]),
    .survivors       (survivors[0]),
    .survivors_valid (survivors_valid[0])
  );

  dnr_lane_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_row          (in_row),
    .in_threshold    (in_threshold),
    .out_valid       (out_valid[1]),
    .out_first       (out_first[1]),
    .out_wx          (out_wx[1]),
    .out_weight      (out_weight[1]),
    .survivors       (survivors[1]),
    .survivors_valid (survivors_valid[1])
  );

  always #5 clk = ~clk;

  longint cycle = 0;
  longint cycles = 200000;
  int seed = 1;
  int state;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    state = seed;
  end

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + $unsigned($random(state)) % (high - low + 1);
  endfunction

  // stimulus
  // Mostly whole windows as the fetch sends them, back to back or apart, with a flat or noisy
  // block and a threshold from 0 to far above the coefficients. Now and then the inputs go
  // fully random for a while (rows cut short, stray first flags), or the lane is reset.
  int row = 8;
  int gap = 0;
  int noise = 0;
  int reset_left = 4;
  int level;
  int spread;

  always @(negedge clk) begin
    in_valid <= 1'b0;
    in_first <= 1'b0;
    rst_n <= 1'b1;
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left <= reset_left - 1;
      row <= 8;
    end else if (noise > 0) begin
      in_valid <= pick(0, 1) == 1;
      in_first <= pick(0, 3) == 0;
      for (int k = 0; k < 8; k++) begin
        in_row[SAMPLE_BITS*k +: SAMPLE_BITS] <= SAMPLE_BITS'(pick(0, 1023));
      end
      in_threshold <= THRESHOLD_BITS'(pick(0, 65535));
      noise <= noise - 1;
    end else if (row < 8) begin
      in_valid <= 1'b1;
      in_first <= row == 0;
      for (int k = 0; k < 8; k++) begin
        in_row[SAMPLE_BITS*k +: SAMPLE_BITS] <= SAMPLE_BITS'(level + int'(pick(0, spread)));
      end
      row <= row + 1;
    end else if (gap > 0) begin
      gap <= gap - 1;
    end else begin
      case (pick(0, 99)) inside
        [0:1]: reset_left <= pick(1, 4);
        [2:5]: noise <= pick(1, 24);
        default: begin
          row <= 0;
          gap <= pick(0, 1) == 0 ? 0 : pick(1, 12);
          spread = pick(0, 3) == 0 ? 0 : pick(1, 1023);
          level = pick(0, 1023 - spread);
          case (pick(0, 3))
            0: in_threshold <= '0;
            1: in_threshold <= THRESHOLD_BITS'(pick(1, 64));
            2: in_threshold <= THRESHOLD_BITS'(pick(64, 4096));
            default: in_threshold <= THRESHOLD_BITS'(pick(0, 65535));
          endcase
        end
      endcase
    end
  end

  // compare every output in every cycle
  int windows = 0;
  int inverse_last_writes = 0;
  int inverse_term_only = 0;
  int forward_term_only = 0;
  int resets = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    windows += int'(in_valid && in_first && rst_n);
    resets += int'(!rst_n);
    inverse_last_writes += int'(u_design.u_inv_transpose.in_valid && u_design.u_inv_transpose.in_index == 3'd7);
    inverse_term_only += int'(!u_design.u_inv_transpose.in_valid && u_design.u_inv_transpose.in_index == 3'd7);
    forward_term_only += int'(!u_design.u_fwd_transpose.in_valid && u_design.u_fwd_transpose.in_index == 3'd7);
    if ({out_valid[0], out_first[0], out_wx[0], out_weight[0], survivors[0], survivors_valid[0]}
        != {out_valid[1], out_first[1], out_wx[1], out_weight[1], survivors[1], survivors_valid[1]}) begin
      $error("seed %0d, cycle %0d: lane outputs differ (valid %b %b, first %b %b, weight %0d %0d)", seed, cycle,
        out_valid[0], out_valid[1], out_first[0], out_first[1], out_weight[0], out_weight[1]);
      $finish;
    end
    if (cycle == cycles) begin
      $display("seed %0d: %0d cycles, %0d windows in, %0d reset cycles, %0d last writes of the inverse transpose, term without in_valid %0d times there and %0d times at the forward transpose",
        seed, cycles, windows, resets, inverse_last_writes, inverse_term_only, forward_term_only);
      $finish;
    end
  end

endmodule
