// Clock-gate cell model check.
module clock_gate_tb;

  logic clk = 1'b0;
  logic enable;
  logic test_enable;
  logic gated_clk;
  logic [7:0] source;
  logic [7:0] gated_copy;
  logic [7:0] plain_copy;
  int gated_edges;
  int errors;

  always #5 clk = !clk;

  dnr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge clk) begin
    source <= source + 8'd1;
    plain_copy <= source;
  end

  always @(posedge gated_clk) begin
    gated_copy <= source;
    gated_edges++;
  end

  // the enable is a flop on the ungated clock, as in the design
  logic enable_next;

  always @(posedge clk) begin
    enable <= enable_next;
  end

  initial begin
    errors = 0;
    source = 8'd0;
    enable_next = 1'b0;
    test_enable = 1'b0;
    #1;
    gated_edges = 0;
    repeat (3) @(posedge clk);

    // open: the gated copy must track the ungated copy exactly
    enable_next = 1'b1;
    repeat (2) @(posedge clk);
    repeat (20) begin
      @(posedge clk);
      #1;
      if (gated_copy != plain_copy) begin
        $display("FAIL: gated copy %0d, ungated copy %0d", gated_copy, plain_copy);
        errors++;
      end
    end

    // closed: no edge passes
    enable_next = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    gated_edges = 0;
    repeat (20) @(posedge clk);
    if (gated_edges != 0) begin
      $display("FAIL: %0d edges passed a closed gate", gated_edges);
      errors++;
    end

    // scan enable opens it
    test_enable = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    gated_edges = 0;
    repeat (10) @(posedge clk);
    #1;
    if (gated_edges != 10) begin
      $display("FAIL: %0d of 10 edges passed with scan enable", gated_edges);
      errors++;
    end

    // an enable set in one cycle opens exactly the next edge
    test_enable = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    gated_edges = 0;
    enable_next = 1'b1;
    @(posedge clk);
    #1;
    enable_next = 1'b0;
    repeat (5) @(posedge clk);
    if (gated_edges != 1) begin
      $display("FAIL: a one-cycle enable passed %0d edges", gated_edges);
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "clock gate test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
