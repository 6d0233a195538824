// Whole-design stripe run against the model's vectors, or against the input at threshold 0.
module top_tb;

  localparam int LANES = dnr_pkg::LANES;
  localparam int MAX_WIDTH_SAMPLES = 768;
  localparam int MAX_HEIGHT_ROWS = 1088;
  localparam int VECTOR_WORDS = 2 + 64 + 96 * 136 + 2 * 768 * 1088;

  // clocks, cfg_clk at half rate with rising edges aligned
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #5 core_clk = !core_clk;
  always #10 cfg_clk = !cfg_clk;

  // ports
  logic [79:0] s_axis_pix_tdata;
  logic        s_axis_pix_tvalid;
  logic        s_axis_pix_tuser;
  logic        s_axis_pix_tlast;
  logic        s_axis_pix_tready;
  logic [7:0]  s_axis_qp_tdata;
  logic        s_axis_qp_tvalid;
  logic        s_axis_qp_tuser;
  logic        s_axis_qp_tlast;
  logic        s_axis_qp_tready;
  logic [79:0] m_axis_pix_tdata;
  logic        m_axis_pix_tvalid;
  logic        m_axis_pix_tuser;
  logic        m_axis_pix_tlast;
  logic        m_axis_pix_tready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dnr u_dnr (.*);

  // stimulus and expectation
  int width;
  int height;
  int exact;
  int backpressure;
  int threshold_table [64];
  int qp_map [MAX_HEIGHT_ROWS / 8][MAX_WIDTH_SAMPLES / 8];
  int picture [MAX_HEIGHT_ROWS][MAX_WIDTH_SAMPLES];
  int expected [MAX_HEIGHT_ROWS][MAX_WIDTH_SAMPLES];
  logic [31:0] vectors [VECTOR_WORDS];

  // register writes
  // Handshakes are judged on the falling edge and driven after the rising one, so the task
  // never races the registers of the design.
  task automatic write_register(int address, int value);
    logic address_taken;
    logic data_taken;
    logic address_handshake;
    logic data_handshake;
    @(posedge cfg_clk);
    #1;
    s_axil_awaddr = 12'(address);
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'(value);
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken)) begin
      @(negedge cfg_clk);
      address_handshake = s_axil_awvalid && s_axil_awready;
      data_handshake = s_axil_wvalid && s_axil_wready;
      @(posedge cfg_clk);
      #1;
      if (address_handshake) begin
        address_taken = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_handshake) begin
        data_taken = 1'b1;
        s_axil_wvalid = 1'b0;
      end
    end
    do begin
      @(negedge cfg_clk);
    end while (!s_axil_bvalid);
    @(posedge cfg_clk);
    #1;
    s_axil_bready = 1'b0;
  endtask

  // input streams
  int pix_beat;
  int pix_total;
  int qp_index;
  int qp_total;
  int beats_per_row;

  always_comb begin
    int row;
    int column;
    row = pix_beat / beats_per_row;
    column = 8 * (pix_beat % beats_per_row);
    for (int j = 0; j < 8; j++) begin
      s_axis_pix_tdata[10*j +: 10] = pix_beat < pix_total ? 10'(picture[row][column + j]) : 10'd0;
    end
  end

  assign s_axis_pix_tvalid = pix_beat < pix_total;
  assign s_axis_pix_tuser = pix_beat == 0;
  assign s_axis_pix_tlast = pix_beat % beats_per_row == beats_per_row - 1;
  assign s_axis_qp_tvalid = qp_index < qp_total;
  assign s_axis_qp_tdata = qp_index < qp_total ? 8'(qp_map[qp_index / beats_per_row][qp_index % beats_per_row]) : 8'd0;
  assign s_axis_qp_tuser = qp_index == 0;
  assign s_axis_qp_tlast = qp_index % beats_per_row == beats_per_row - 1;

  int cycle;
  int first_in_cycle = -1;
  int last_out_cycle;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (s_axis_pix_tvalid && s_axis_pix_tready) begin
      pix_beat <= pix_beat + 1;
      if (first_in_cycle < 0) begin
        first_in_cycle = cycle;
      end
    end
    if (s_axis_qp_tvalid && s_axis_qp_tready) begin
      qp_index <= qp_index + 1;
    end
    m_axis_pix_tready <= backpressure == 0 ? 1'b1 : ($urandom_range(0, backpressure) != 0);
  end

  // output checks
  int out_beat;
  int mismatches;
  int worst_difference;
  int format_errors;

  always @(posedge core_clk) begin
    if (m_axis_pix_tvalid && m_axis_pix_tready && out_beat < pix_total) begin
      int row;
      int column;
      row = out_beat / beats_per_row;
      column = 8 * (out_beat % beats_per_row);
      if (m_axis_pix_tuser != (out_beat == 0) ||
          m_axis_pix_tlast != (out_beat % beats_per_row == beats_per_row - 1)) begin
        format_errors++;
        if (format_errors <= 5) begin
          $display("FAIL beat %0d: tuser %0d tlast %0d", out_beat, m_axis_pix_tuser, m_axis_pix_tlast);
        end
      end
      for (int j = 0; j < 8; j++) begin
        int got;
        int difference;
        got = int'(m_axis_pix_tdata[10*j +: 10]);
        difference = got > expected[row][column + j] ? got - expected[row][column + j]
                                                     : expected[row][column + j] - got;
        if (difference > worst_difference) begin
          worst_difference = difference;
        end
        if (difference > (exact != 0 ? 0 : 2)) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("FAIL row %0d column %0d: %0d, expected %0d", row, column + j, got,
                     expected[row][column + j]);
          end
        end
      end
      out_beat <= out_beat + 1;
      last_out_cycle = cycle;
    end else if (m_axis_pix_tvalid && m_axis_pix_tready) begin
      format_errors++;
      $display("FAIL: output beat beyond the stripe");
    end
  end

  // picture sources
  task automatic load_vectors(string path);
    int position;
    $readmemh(path, vectors);
    width = int'(vectors[0]);
    height = int'(vectors[1]);
    position = 2;
    for (int i = 0; i < 64; i++) begin
      threshold_table[i] = int'(vectors[position++]);
    end
    for (int r = 0; r < height / 8; r++) begin
      for (int c = 0; c < width / 8; c++) begin
        qp_map[r][c] = int'(vectors[position++]);
      end
    end
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < width; c++) begin
        picture[r][c] = int'(vectors[position++]);
      end
    end
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < width; c++) begin
        expected[r][c] = int'(vectors[position++]);
      end
    end
  endtask

  // A smooth picture with some noise keeps the transform in its usual range.
  task automatic make_picture();
    for (int i = 0; i < 64; i++) begin
      threshold_table[i] = 0;
    end
    for (int r = 0; r < height / 8; r++) begin
      for (int c = 0; c < width / 8; c++) begin
        qp_map[r][c] = $urandom_range(0, 255);
      end
    end
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < width; c++) begin
        int value;
        value = 512 + (r * 3 + c * 5) % 300 - 150 + $urandom_range(0, 40) - 20;
        picture[r][c] = value;
        expected[r][c] = value;
      end
    end
  endtask

  initial begin
    string vector_path;
    int seed;
    real rate;
    int limit;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("backpressure=%d", backpressure)) backpressure = 0;
    void'($urandom(seed));
    pix_total = 0;
    qp_total = 0;
    pix_beat = 0;
    qp_index = 0;
    beats_per_row = 1;

    if ($value$plusargs("vectors=%s", vector_path)) begin
      load_vectors(vector_path);
      exact = 1;
    end else begin
      if (!$value$plusargs("width=%d", width)) width = 16;
      if (!$value$plusargs("height=%d", height)) height = 16;
      make_picture();
      exact = 0;
    end
    beats_per_row = width / 8;

    // resets, longer than the 4-cycle minimum
    repeat (8) @(posedge cfg_clk);
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    repeat (4) @(posedge cfg_clk);

    $display("reset released at cycle %0d", cycle);
    write_register('h004, width);
    write_register('h008, height);
    for (int i = 0; i < 64; i++) begin
      write_register('h100 + 4 * i, threshold_table[i]);
    end
    write_register('h000, 1);
    $display("registers written at cycle %0d", cycle);

    @(posedge core_clk);
    pix_total = width * height / 8;
    qp_total = (width / 8) * (height / 8);

    limit = 40 * pix_total + 200000;
    while (out_beat < pix_total && cycle < limit) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);

    // cycles from the edge that takes the first input beat to the edge that takes the last output beat
    rate = real'(width * height) / real'(last_out_cycle - first_in_cycle) / (real'(LANES) / 2.0);
    $display("stripe %0dx%0d: %0d of %0d output beats, %0d cycles from first input to last output",
             width, height, out_beat, pix_total, last_out_cycle - first_in_cycle);
    $display("FIGURE throughput_pct %0.2f", 100.0 * rate);
    $display("FIGURE stall_cycles %0d", u_dnr.core_stall_cycles);
    $display("FIGURE max_latency %0d", u_dnr.core_max_latency);
    $display("FIGURE worst_difference %0d", worst_difference);
    if (out_beat == pix_total && mismatches == 0 && format_errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d mismatches, %0d format errors", mismatches, format_errors);
      $fatal(1, "top run failed");
    end
  end

endmodule
