// Scan shift bench for the routed netlist of the lane, dnr_lane
`timescale 1ns/1ps
module dnr_lane_scan_tb;
  localparam int Chains = 5;
  localparam int MaxLength = 4096;
  localparam int CheckedBits = 256;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  wire out_valid, out_first, count_done;
  wire [151:0] out_wx;
  wire [6:0] out_weight;
  wire [5:0] count;

  dnr_lane dut (
    .clk(clk), .rst_n(rst_n),
    .in_valid(1'b0), .in_first(1'b0), .in_row(80'd0), .in_threshold(16'd0),
    .out_valid(out_valid), .out_first(out_first), .out_wx(out_wx), .out_weight(out_weight),
    .count(count), .count_done(count_done),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  logic [31:0] chain_table [Chains];
  bit pattern [Chains][MaxLength + CheckedBits];
  int length [Chains];
  bit inverting [Chains];
  int errors [Chains];
  int first_error [Chains];

  initial begin
    string table_file;
    int cycles = 0;
    int failed = 0;
    int bit_index;

    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "SCAN FAIL: no +chains= table");
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < Chains; chain++) begin
      length[chain] = int'(chain_table[chain] >> 1);
      inverting[chain] = chain_table[chain][0];
      if (length[chain] < 1 || length[chain] > MaxLength) $fatal(1, "SCAN FAIL: chain %0d length %0d", chain, length[chain]);
      if (length[chain] + CheckedBits > cycles) cycles = length[chain] + CheckedBits;
      for (int index = 0; index < MaxLength + CheckedBits; index++) pattern[chain][index] = 1'($urandom);
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Bit k is at scan_in for rising edge k, so after edge k the last flop holds bit k - length + 1.
    for (int chain = 0; chain < Chains; chain++) scan_in[chain] = pattern[chain][0];
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        bit_index = edge_index - length[chain] + 1;
        if (bit_index >= 0 && bit_index < CheckedBits) begin
          if (scan_out[chain] !== (pattern[chain][bit_index] ^ inverting[chain])) begin
            if (errors[chain] == 0) first_error[chain] = bit_index;
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_index + 1];
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %2d length %4d inverting %0d: %0d bits out as shifted in", chain, length[chain], inverting[chain], CheckedBits);
      end else begin
        $display("chain %2d length %4d inverting %0d: FAIL, %0d of %0d bits wrong, first at bit %0d",
                 chain, length[chain], inverting[chain], errors[chain], CheckedBits, first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN PASS: %0d chains", Chains);
    else $display("SCAN FAIL: %0d of %0d chains", failed, Chains);
    $finish;
  end
endmodule
