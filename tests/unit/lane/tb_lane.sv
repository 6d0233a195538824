// Lane unit testbench, checked against plain matrix products
module tb_lane (
  input logic clk
);

  import dnr_pkg::*;

  localparam int WINDOWS = 3000;
  localparam int RESET_WINDOW = WINDOWS / 2;
  localparam int GATE_BLOCK = 50;

  // Row 0 in to row 0 out with the input register, and row 0 in to the cycle of count_done. Both
  // are fixed here rather than taken from the package, so that a change of either is seen.
  localparam int EXPECTED_LATENCY = 31;
  localparam int COUNT_DELAY = 24;

  int matrix [8][8] = '{
    '{64,  64,  64,  64,  64,  64,  64,  64},
    '{89,  75,  50,  18, -18, -50, -75, -89},
    '{83,  36, -36, -83, -83, -36,  36,  83},
    '{75, -18, -89, -50,  50,  89,  18, -75},
    '{64, -64, -64,  64,  64, -64, -64,  64},
    '{50, -89,  18,  75, -75, -18,  89, -50},
    '{36, -83,  83, -36, -36,  83, -83,  36},
    '{18, -50,  75, -89,  89, -75,  50, -18}
  };

  // stimulus and expected results
  int pixel [WINDOWS][8][8];
  int threshold [WINDOWS];
  int start [WINDOWS];
  int expect_wx [WINDOWS][8][8];
  int expect_weight [WINDOWS];
  int expect_count [WINDOWS];
  int coef [8][8];

  int in_window [];
  int out_window [];
  int out_row [];
  int count_window [];
  bit gate_needed [];
  bit gate_free [];
  int reset_cycle;
  int last_cycle;

  // statistics
  int weight_seen [65];
  int kind_seen [10];
  int back_to_back;
  int idle_gaps;
  int boundary_thresholds;
  int clipped;
  int max_coef;
  int max_recon;
  int flat_windows;
  int counts_checked;
  int errors;

  // reference, forward half
  function automatic void forward(int w);
    int row_coef [8][8];
    int sum;
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 8; k++) begin
        sum = 0;
        for (int c = 0; c < 8; c++) begin
          sum += matrix[k][c] * pixel[w][r][c];
        end
        row_coef[r][k] = (sum + 8) >>> 4;
      end
    end
    for (int v = 0; v < 8; v++) begin
      for (int u = 0; u < 8; u++) begin
        sum = 0;
        for (int r = 0; r < 8; r++) begin
          sum += matrix[v][r] * row_coef[r][u];
        end
        coef[v][u] = (sum + 256) >>> 9;
        if (coef[v][u] > max_coef || -coef[v][u] > max_coef) begin
          max_coef = coef[v][u] < 0 ? -coef[v][u] : coef[v][u];
        end
      end
    end
  endfunction

  // reference, threshold, inverse and weight
  function automatic void finish(int w);
    int kept [8][8];
    int column [8][8];
    int survivors;
    int weight;
    int magnitude;
    int sum;
    int recon;
    survivors = 0;
    for (int v = 0; v < 8; v++) begin
      for (int u = 0; u < 8; u++) begin
        magnitude = coef[v][u] < 0 ? -coef[v][u] : coef[v][u];
        kept[v][u] = coef[v][u];
        if (v != 0 || u != 0) begin
          if (magnitude < threshold[w]) begin
            kept[v][u] = 0;
          end
          if (kept[v][u] != 0) begin
            survivors++;
          end
        end
      end
    end
    weight = 64 / (1 + survivors);
    for (int r = 0; r < 8; r++) begin
      for (int u = 0; u < 8; u++) begin
        sum = 0;
        for (int v = 0; v < 8; v++) begin
          sum += matrix[v][r] * kept[v][u];
        end
        column[r][u] = (sum + 64) >>> 7;
        if (column[r][u] > 32767) begin
          column[r][u] = 32767;
          clipped++;
        end else if (column[r][u] < -32768) begin
          column[r][u] = -32768;
          clipped++;
        end
      end
    end
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        sum = 0;
        for (int u = 0; u < 8; u++) begin
          sum += matrix[u][c] * column[r][u];
        end
        recon = (sum + 512) >>> 10;
        if (recon > 4095 || recon < -4096) begin
          $error("window %0d: reference sample %0d leaves 13 bits", w, recon);
        end
        if (recon > max_recon || -recon > max_recon) begin
          max_recon = recon < 0 ? -recon : recon;
        end
        expect_wx[w][r][c] = weight * recon;
      end
    end
    expect_weight[w] = weight;
    expect_count[w] = survivors;
    if (survivors == 0) begin
      flat_windows++;
    end
    weight_seen[weight]++;
  endfunction

  // window contents
  function automatic void make_pixels(int w);
    int kind;
    int base;
    int spread;
    int k;
    int l;
    int r0;
    int c0;
    kind = $urandom_range(9, 0);
    base = $urandom_range(1023, 0);
    spread = $urandom_range(40, 1);
    k = $urandom_range(7, 0);
    l = $urandom_range(7, 0);
    r0 = $urandom_range(7, 0);
    c0 = $urandom_range(7, 0);
    kind_seen[kind]++;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        case (kind)
          0: pixel[w][r][c] = 0;
          1: pixel[w][r][c] = 1023;
          2: pixel[w][r][c] = ((r + c) % 2 == (base % 2)) ? 1023 : 0;
          3: pixel[w][r][c] = (k < 3) ? c * 146 : (k < 6) ? r * 146 : (r + c) * 73;
          4: pixel[w][r][c] = $urandom_range(1023, 0);
          5: pixel[w][r][c] = (base + $urandom_range(2 * spread, 0) - spread) & 1023;
          6: pixel[w][r][c] = (matrix[k][c] * matrix[l][r] > 0) ? 1023 : 0;
          7: pixel[w][r][c] = $urandom_range(1, 0) * 1023;
          8: pixel[w][r][c] = (r == r0 && c == c0) ? 1023 - base % 2 * 1023 : base % 2 * 1023;
          default: pixel[w][r][c] = $urandom_range(1023, 0) >> $urandom_range(9, 0);
        endcase
      end
    end
  endfunction

  function automatic int pick_threshold();
    int choice;
    int v;
    int u;
    choice = $urandom_range(9, 0);
    v = $urandom_range(7, 0);
    u = $urandom_range(7, 1);
    case (choice)
      0: return 0;
      1: return 32'hFFFF;
      2: return $urandom_range(32'hFFFF, 0);
      3, 4: return $urandom_range(400, 0);
      5: return $urandom_range(4000, 0);
      6, 7: begin
        boundary_thresholds++;
        return coef[v][u] < 0 ? -coef[v][u] : coef[v][u];
      end
      default: begin
        boundary_thresholds++;
        return (coef[u][v] < 0 ? -coef[u][v] : coef[u][v]) + 1;
      end
    endcase
  endfunction

  function automatic int pick_gap();
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < 55) begin
      return 0;
    end else if (choice < 80) begin
      return $urandom_range(9, 1);
    end else if (choice < 95) begin
      return $urandom_range(40, 10);
    end
    return $urandom_range(120, 41);
  endfunction

  // schedule
  task automatic plan();
    int gap;
    for (int w = 0; w < WINDOWS; w++) begin
      make_pixels(w);
      forward(w);
      threshold[w] = pick_threshold();
      finish(w);
      if (w == 0) begin
        start[w] = 8;
      end else if (w == RESET_WINDOW) begin
        reset_cycle = start[w-1] + 8 + $urandom_range(LANE_LATENCY - 2, 0);
        start[w] = reset_cycle + 4 + $urandom_range(3, 0);
      end else begin
        gap = pick_gap();
        start[w] = start[w-1] + 8 + gap;
        if (gap == 0) begin
          back_to_back++;
        end else if (gap > LANE_LATENCY) begin
          idle_gaps++;
        end
      end
    end
    last_cycle = start[WINDOWS-1] + 8 + LANE_LATENCY + 20;

    in_window = new[last_cycle + 1];
    out_window = new[last_cycle + 1];
    out_row = new[last_cycle + 1];
    count_window = new[last_cycle + 1];
    gate_needed = new[last_cycle + 1];
    gate_free = new[last_cycle / GATE_BLOCK + 1];
    for (int n = 0; n <= last_cycle; n++) begin
      in_window[n] = -1;
      out_window[n] = -1;
      count_window[n] = -1;
      gate_needed[n] = n < 8 || (n >= reset_cycle && n < reset_cycle + 4);
    end
    for (int b = 0; b <= last_cycle / GATE_BLOCK; b++) begin
      gate_free[b] = $urandom_range(1, 0) == 1;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      for (int k = 0; k < 8; k++) begin
        in_window[start[w] + k] = w;
        if (w >= RESET_WINDOW || start[w] + k + LANE_LATENCY <= reset_cycle) begin
          out_window[start[w] + k + LANE_LATENCY] = w;
          out_row[start[w] + k + LANE_LATENCY] = k;
        end
      end
      if (w >= RESET_WINDOW || start[w] + COUNT_DELAY <= reset_cycle) begin
        count_window[start[w] + COUNT_DELAY] = w;
      end
      for (int n = start[w]; n <= start[w] + 7 + LANE_LATENCY; n++) begin
        gate_needed[n] = 1'b1;
      end
    end
  endtask

  // lane under test, on a clock gated like the lane's own gate
  logic gate_open = 1'b1;
  logic lane_clk;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [8*SAMPLE_BITS-1:0] in_row = '0;
  logic [THRESHOLD_BITS-1:0] in_threshold = '0;
  logic out_valid;
  logic out_first;
  logic [8*WX_BITS-1:0] out_wx;
  logic [WEIGHT_BITS-1:0] out_weight;
  logic [5:0] count;
  logic count_done;
  logic [4:0] scan_out;

  assign lane_clk = clk && gate_open;

  dnr_lane dut (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_row       (in_row),
    .in_threshold (in_threshold),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_wx       (out_wx),
    .out_weight   (out_weight),
    .count        (count),
    .count_done   (count_done),
    .scan_en      (1'b0),
    .scan_in      (5'd0),
    .scan_out     (scan_out)
  );

  task automatic fail(int n, string what);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", n, what);
    end
  endtask

  task automatic check_count(int n);
    int w;
    w = count_window[n];
    if (w < 0) begin
      if (count_done !== 1'b0) begin
        fail(n, "count_done without a window");
      end
      return;
    end
    if (count_done !== 1'b1) begin
      fail(n, $sformatf("window %0d: count_done missing", w));
      return;
    end
    if (count !== 6'(expect_count[w])) begin
      fail(n, $sformatf("window %0d: count %0d, expected %0d", w, count, expect_count[w]));
    end
    counts_checked++;
  endtask

  task automatic check_outputs(int n);
    int w;
    int k;
    int got;
    if (scan_out !== 5'd0) begin
      fail(n, "scan_out not low");
    end
    w = out_window[n];
    k = out_row[n];
    if (w < 0) begin
      if (out_valid !== 1'b0) begin
        fail(n, "out_valid without a window");
      end
      return;
    end
    if (out_valid !== 1'b1) begin
      fail(n, $sformatf("window %0d row %0d missing", w, k));
      return;
    end
    if (out_first !== (k == 0)) begin
      fail(n, $sformatf("window %0d row %0d: out_first %b", w, k, out_first));
    end
    if (out_weight !== WEIGHT_BITS'(expect_weight[w])) begin
      fail(n, $sformatf("window %0d row %0d: weight %0d, expected %0d", w, k, out_weight, expect_weight[w]));
    end
    for (int c = 0; c < 8; c++) begin
      got = int'($signed(out_wx[WX_BITS*c +: WX_BITS]));
      if (got != expect_wx[w][k][c]) begin
        fail(n, $sformatf("window %0d row %0d column %0d: w*x %0d, expected %0d (threshold %0d)",
                          w, k, c, got, expect_wx[w][k][c], threshold[w]));
      end
    end
  endtask

  task automatic drive_inputs(int n);
    int w;
    int k;
    w = in_window[n];
    rst_n = !(n < 4 || (n >= reset_cycle && n < reset_cycle + 4));
    gate_open = gate_needed[n] || gate_free[n / GATE_BLOCK];
    if (w < 0) begin
      in_valid = 1'b0;
      in_first = 1'b0;
      in_row = {8{10'h155}};
      in_threshold = 16'h5A5A;
      return;
    end
    k = n - start[w];
    in_valid = 1'b1;
    in_first = k == 0;
    for (int c = 0; c < 8; c++) begin
      in_row[SAMPLE_BITS*c +: SAMPLE_BITS] = SAMPLE_BITS'(pixel[w][k][c]);
    end
    in_threshold = k == 0 ? THRESHOLD_BITS'(threshold[w]) : 16'hA5A5;
  endtask

  int first_in_cycle = -1;
  int first_out_cycle = -1;

  task automatic report();
    $display("windows %0d, back to back %0d, gaps past the latency %0d, reset at cycle %0d",
             WINDOWS, back_to_back, idle_gaps, reset_cycle);
    $write("window kinds:");
    for (int kind = 0; kind < 10; kind++) begin
      $write(" %0d", kind_seen[kind]);
    end
    $write("\nweights seen:");
    for (int weight = 1; weight <= 64; weight++) begin
      if (weight_seen[weight] != 0) begin
        $write(" %0dx%0d", weight, weight_seen[weight]);
      end
    end
    $write("\n");
    $display("boundary thresholds %0d, largest |C| %0d, largest |x| %0d, inverse clips %0d",
             boundary_thresholds, max_coef, max_recon, clipped);
    $display("counts checked %0d, flat windows %0d", counts_checked, flat_windows);
    $display("measured latency %0d cycles, LANE_LATENCY %0d, expected %0d",
             first_out_cycle - first_in_cycle, LANE_LATENCY, EXPECTED_LATENCY);
    if (first_out_cycle - first_in_cycle != EXPECTED_LATENCY || LANE_LATENCY != EXPECTED_LATENCY) begin
      errors++;
    end
    if (counts_checked == 0 || flat_windows == 0) begin
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  endtask

  initial begin
    plan();
  end

  int cycle = 0;

  always @(negedge clk) begin
    if (cycle <= last_cycle) begin
      if (cycle >= 2) begin
        check_outputs(cycle);
        check_count(cycle);
      end
      if (first_out_cycle < 0 && out_valid === 1'b1 && out_first === 1'b1) begin
        first_out_cycle = cycle;
      end
      if (first_in_cycle < 0 && in_window[cycle] == 0) begin
        first_in_cycle = cycle;
      end
      drive_inputs(cycle);
      cycle++;
    end else begin
      report();
    end
  end

endmodule
