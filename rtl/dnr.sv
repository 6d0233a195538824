// Rumonge-DNR top: stream ports, reset pipeline, front end, lanes, back end, normalizer, registers.
module dnr (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // pixel input
  input  logic [79:0]  s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  input  logic         s_axis_pix_tuser,
  input  logic         s_axis_pix_tlast,
  output logic         s_axis_pix_tready,

  // QP map
  input  logic [7:0]   s_axis_qp_tdata,
  input  logic         s_axis_qp_tvalid,
  input  logic         s_axis_qp_tuser,
  input  logic         s_axis_qp_tlast,
  output logic         s_axis_qp_tready,

  // pixel output
  output logic [79:0]  m_axis_pix_tdata,
  output logic         m_axis_pix_tvalid,
  output logic         m_axis_pix_tuser,
  output logic         m_axis_pix_tlast,
  input  logic         m_axis_pix_tready,

  // registers
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import dnr_pkg::*;

  localparam int DRAIN_BITS = SPAN * SUM_BITS;

  // Chains are stitched after placement. Each lane's scan_in comes straight from a port, since
  // its segment starts a chain, and the rest of scan_in is left unread.
  assign scan_out = '0;

  // core reset pipeline
  logic core_reset_stage1;
  logic core_reset_stage2;
  logic core_port_enable;

  always_ff @(posedge core_clk) begin
    core_reset_stage1 <= core_rst_n;
    core_reset_stage2 <= core_reset_stage1;
  end

  // The stream readies are registers fed from the pin as well, so they drop on the first edge
  // that sees the reset and stay low until the pipelined reset has ended.
  assign core_port_enable = core_rst_n && core_reset_stage1 && core_reset_stage2;

  // cfg reset as the core sees it
  logic cfg_reset_stage1;
  logic cfg_reset_stage2;

  always_ff @(posedge cfg_clk) begin
    cfg_reset_stage1 <= cfg_rst_n;
    cfg_reset_stage2 <= cfg_reset_stage1;
  end

  // cfg_clk phase, high in the core cycles that begin at a cfg_clk edge
  logic cfg_phase;
  logic cfg_phase_seen;
  logic cfg_cycle_start;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_stage2) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !cfg_phase;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_phase_seen <= cfg_phase;
  end

  assign cfg_cycle_start = cfg_phase != cfg_phase_seen;

  // register block
  logic                  cfg_enable;
  logic [9:0]            cfg_width;
  logic [11:0]           cfg_height;
  logic [64*16-1:0]      cfg_threshold;
  logic                  core_stripe_toggle;
  logic                  core_done_toggle;
  logic                  core_error_toggle;
  logic                  core_busy;
  logic [31:0]           core_stall_cycles;
  logic [7:0]            core_max_latency;
  logic [25:0]           stripe_survivors;
  logic [19:0]           stripe_flat_windows;
  logic [31:0]           stripe_stall_cycles;
  logic [7:0]            stripe_max_latency;

  dnr_regs u_regs (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .irq                (irq),
    .cfg_enable         (cfg_enable),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_threshold      (cfg_threshold),
    .core_stripe_toggle (core_stripe_toggle),
    .core_done_toggle   (core_done_toggle),
    .core_error_toggle  (core_error_toggle),
    .core_busy          (core_busy),
    .core_stall_cycles  (stripe_stall_cycles),
    .core_max_latency   (stripe_max_latency),
    .core_survivors     (stripe_survivors),
    .core_flat_windows  (stripe_flat_windows)
  );

  // stripe control
  logic        first_beat;
  logic        pix_error;
  logic        qp_error;
  logic        start_enable;
  logic        stripe_start;
  logic [9:0]  stripe_width;
  logic [11:0] stripe_height;
  logic        stripe_done;
  logic [9:0]  pending_width;
  logic [11:0] pending_height;

  // line buffer
  logic [9:0]         fetch_read_enable;
  logic [10*7-1:0]    fetch_read_word;
  logic [10*60-1:0]   fetch_read_data;
  logic [11:0]        fetch_released_rows;
  logic [11:0]        written_rows;
  logic [6:0]         written_words;
  logic [1:0]         park_wr_valid;
  logic [2*12-1:0]    park_wr_row;
  logic [2*10-1:0]    park_wr_macro;
  logic [2*7-1:0]     park_wr_word;
  logic [2*60-1:0]    park_wr_data;
  logic               park_rd_valid;
  logic [11:0]        park_rd_row;
  logic [9:0]         park_rd_macro;
  logic [6:0]         park_rd_word;
  logic [59:0]        park_rd_data;
  logic               park_rd_data_valid;
  logic               park_rd_done;
  logic [2*12-1:0]    park_next_row;

  dnr_line_buffer u_line_buffer (
    .clk                 (core_clk),
    .rst_n               (core_reset_stage2),
    .port_enable         (core_port_enable),
    .s_axis_pix_tdata    (s_axis_pix_tdata),
    .s_axis_pix_tvalid   (s_axis_pix_tvalid),
    .s_axis_pix_tuser    (s_axis_pix_tuser),
    .s_axis_pix_tlast    (s_axis_pix_tlast),
    .s_axis_pix_tready   (s_axis_pix_tready),
    .start_enable        (start_enable),
    .stripe_busy         (core_busy),
    .pending_width       (pending_width),
    .pending_height      (pending_height),
    .stripe_width        (stripe_width),
    .first_beat          (first_beat),
    .pix_error           (pix_error),
    .fetch_read_enable   (fetch_read_enable),
    .fetch_read_word     (fetch_read_word),
    .fetch_read_data     (fetch_read_data),
    .fetch_released_rows (fetch_released_rows),
    .written_rows        (written_rows),
    .written_words       (written_words),
    .park_wr_valid       (park_wr_valid),
    .park_wr_row         (park_wr_row),
    .park_wr_macro       (park_wr_macro),
    .park_wr_word        (park_wr_word),
    .park_wr_data        (park_wr_data),
    .park_rd_valid       (park_rd_valid),
    .park_rd_row         (park_rd_row),
    .park_rd_macro       (park_rd_macro),
    .park_rd_word        (park_rd_word),
    .park_next_row       (park_next_row),
    .park_rd_data        (park_rd_data),
    .park_rd_data_valid  (park_rd_data_valid),
    .park_rd_done        (park_rd_done)
  );

  // QP buffer
  logic                qp_request_valid;
  logic                qp_request_ready;
  logic [11:0]         qp_request_r0;
  logic [9:0]          qp_request_column;
  logic                qp_request_pass_end;
  logic                qp_request_stripe_end;
  logic                qp_response_valid;
  logic [6*LANES-1:0]  qp_response_qp;

  dnr_qp_buffer #(
    .LANES (LANES)
  ) u_qp_buffer (
    .clk                   (core_clk),
    .rst_n                 (core_reset_stage2),
    .port_enable           (core_port_enable),
    .s_axis_qp_tdata       (s_axis_qp_tdata),
    .s_axis_qp_tvalid      (s_axis_qp_tvalid),
    .s_axis_qp_tuser       (s_axis_qp_tuser),
    .s_axis_qp_tlast       (s_axis_qp_tlast),
    .s_axis_qp_tready      (s_axis_qp_tready),
    .stripe_start          (stripe_start),
    .stripe_width          (stripe_width),
    .stripe_height         (stripe_height),
    .qp_error              (qp_error),
    .qp_request_valid      (qp_request_valid),
    .qp_request_ready      (qp_request_ready),
    .qp_request_r0         (qp_request_r0),
    .qp_request_column     (qp_request_column),
    .qp_request_pass_end   (qp_request_pass_end),
    .qp_request_stripe_end (qp_request_stripe_end),
    .qp_response_valid     (qp_response_valid),
    .qp_response_qp        (qp_response_qp)
  );

  // window fetch and sequencer
  logic [LANES-1:0]         lane_in_valid;
  logic [LANES-1:0]         lane_in_first;
  logic [LANES*80-1:0]      lane_in_row;
  logic [LANES*16-1:0]      lane_in_threshold;
  logic [LANES-1:0]         lane_clock_enable;
  logic                     batch_issue;
  logic [11:0]              batch_r0;
  logic [6:0]               batch_index;
  logic                     batch_last;
  logic [2:0]               batch_windows;
  logic                     store_ok;

  dnr_window_fetch #(
    .LANES (LANES)
  ) u_window_fetch (
    .clk                   (core_clk),
    .rst_n                 (core_reset_stage2),
    .port_enable           (core_port_enable),
    .reset_pin_sampled     (core_reset_stage1),
    .cfg_rst_n             (cfg_reset_stage1),
    .event_rst_n           (cfg_reset_stage2),
    .cfg_cycle_start       (cfg_cycle_start),
    .cfg_enable            (cfg_enable),
    .cfg_width             (cfg_width),
    .cfg_height            (cfg_height),
    .cfg_threshold         (cfg_threshold),
    .first_beat            (first_beat),
    .pix_error             (pix_error),
    .qp_error              (qp_error),
    .stripe_done           (stripe_done),
    .start_enable          (start_enable),
    .stripe_busy           (core_busy),
    .stripe_start          (stripe_start),
    .stripe_width          (stripe_width),
    .stripe_height         (stripe_height),
    .pending_width         (pending_width),
    .pending_height        (pending_height),
    .fetch_read_enable     (fetch_read_enable),
    .fetch_read_word       (fetch_read_word),
    .fetch_read_data       (fetch_read_data),
    .fetch_released_rows   (fetch_released_rows),
    .written_rows          (written_rows),
    .written_words         (written_words),
    .qp_request_valid      (qp_request_valid),
    .qp_request_ready      (qp_request_ready),
    .qp_request_r0         (qp_request_r0),
    .qp_request_column     (qp_request_column),
    .qp_request_pass_end   (qp_request_pass_end),
    .qp_request_stripe_end (qp_request_stripe_end),
    .qp_response_valid     (qp_response_valid),
    .qp_response_qp        (qp_response_qp),
    .lane_in_valid         (lane_in_valid),
    .lane_in_first         (lane_in_first),
    .lane_in_row           (lane_in_row),
    .lane_in_threshold     (lane_in_threshold),
    .lane_clock_enable     (lane_clock_enable),
    .batch_issue           (batch_issue),
    .batch_r0              (batch_r0),
    .batch_index           (batch_index),
    .batch_last            (batch_last),
    .batch_windows         (batch_windows),
    .store_ok              (store_ok),
    .core_stripe_toggle    (core_stripe_toggle),
    .core_done_toggle      (core_done_toggle),
    .core_error_toggle     (core_error_toggle),
    .core_stall_cycles     (core_stall_cycles)
  );

  // transform lanes, each behind its own clock gate
  logic [LANES-1:0]              lane_out_valid;
  logic [LANES-1:0]              lane_out_first;
  logic [LANES-1:0][151:0]       lane_out_wx;
  logic [LANES-1:0][6:0]         lane_out_weight;
  logic [LANES*6-1:0]            lane_count;
  logic [LANES-1:0]              lane_count_done;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    // The gate stays open through reset, so the lane sees the reset edges.
    dnr_clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (lane_clock_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // Lane segments open chains 5*l to 5*l+4, whose ends the layout stitches.
    dnr_lane u_lane (
      .clk          (lane_clk),
      .rst_n        (core_reset_stage2),
      .in_valid     (lane_in_valid[l]),
      .in_first     (lane_in_first[l]),
      .in_row       (lane_in_row[80*l +: 80]),
      .in_threshold (lane_in_threshold[16*l +: 16]),
      .out_valid    (lane_out_valid[l]),
      .out_first    (lane_out_first[l]),
      .out_wx       (lane_out_wx[l]),
      .out_weight   (lane_out_weight[l]),
      .count        (lane_count[6*l +: 6]),
      .count_done   (lane_count_done[l]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[5*l +: 5]),
      .scan_out     ()
    );
  end

  // lane combine
  logic                      fill_take;
  logic [2:0]                fill_row;
  logic [11:0]               fill_r0;
  logic [6:0]                fill_index;
  logic [DRAIN_BITS-1:0]     fill_sums;
  logic                      upd_valid;
  logic [2:0]                upd_row;
  logic [7:0]                upd_row_select;
  logic [15:0]               upd_first;
  logic [15:0][33:0]         upd_fill;
  logic [15:0][33:0]         upd_contrib;
  logic [3:0]                upd_base;
  logic [11:0]               upd_r0;
  logic [6:0]                upd_index;
  logic [9:0]                upd_col;
  logic [3:0]                upd_count;

  dnr_lane_combine #(
    .LANES (LANES)
  ) u_lane_combine (
    .clk              (core_clk),
    .rst_n            (core_reset_stage2),
    .stripe_start     (stripe_start),
    .stripe_width     (stripe_width),
    .batch_issue      (batch_issue),
    .batch_r0         (batch_r0),
    .batch_index      (batch_index),
    .batch_last       (batch_last),
    .batch_windows    (batch_windows),
    .lane_out_valid   (lane_out_valid),
    .lane_out_first   (lane_out_first),
    .lane_out_wx      (lane_out_wx),
    .lane_out_weight  (lane_out_weight),
    .fill_take        (fill_take),
    .fill_row         (fill_row),
    .fill_r0          (fill_r0),
    .fill_index       (fill_index),
    .fill_sums        (fill_sums),
    .upd_valid        (upd_valid),
    .upd_row          (upd_row),
    .upd_row_select   (upd_row_select),
    .upd_first        (upd_first),
    .upd_fill         (upd_fill),
    .upd_contrib      (upd_contrib),
    .upd_base         (upd_base),
    .upd_r0           (upd_r0),
    .upd_index        (upd_index),
    .upd_col          (upd_col),
    .upd_count        (upd_count),
    .core_max_latency (core_max_latency)
  );

  // stripe statistics
  dnr_stripe_stats #(
    .LANES (LANES)
  ) u_stripe_stats (
    .clk                  (core_clk),
    .rst_n                (core_reset_stage2),
    .lane_count           (lane_count),
    .lane_count_done      (lane_count_done),
    .stripe_start         (stripe_start),
    .stripe_busy          (core_busy),
    .stall_cycles         (core_stall_cycles),
    .max_latency          (core_max_latency),
    .stripe_survivors     (stripe_survivors),
    .stripe_flat_windows  (stripe_flat_windows),
    .stripe_stall_cycles  (stripe_stall_cycles),
    .stripe_max_latency   (stripe_max_latency)
  );

  // accumulation tile
  logic                      norm_drain_valid;
  logic                      norm_drain_row;
  logic [11:0]               norm_drain_r0;
  logic [9:0]                norm_drain_col;
  logic [3:0]                norm_drain_count;
  logic [DRAIN_BITS-1:0]     norm_drain_sums;
  logic                      carry_drain_valid;
  logic [2:0]                carry_drain_row;
  logic [11:0]               carry_drain_r0;
  logic [6:0]                carry_drain_index;
  logic [3:0]                carry_drain_count;
  logic [DRAIN_BITS-1:0]     carry_drain_sums;

  dnr_acc_tile #(
    .LANES (LANES)
  ) u_acc_tile (
    .clk               (core_clk),
    .rst_n             (core_reset_stage2),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid),
    .upd_row           (upd_row),
    .upd_row_select    (upd_row_select),
    .upd_first         (upd_first),
    .upd_fill          (upd_fill),
    .upd_contrib       (upd_contrib),
    .upd_base          (upd_base),
    .upd_r0            (upd_r0),
    .upd_index         (upd_index),
    .upd_col           (upd_col),
    .upd_count         (upd_count),
    .norm_drain_valid  (norm_drain_valid),
    .norm_drain_row    (norm_drain_row),
    .norm_drain_r0     (norm_drain_r0),
    .norm_drain_col    (norm_drain_col),
    .norm_drain_count  (norm_drain_count),
    .norm_drain_sums   (norm_drain_sums),
    .carry_drain_valid (carry_drain_valid),
    .carry_drain_row   (carry_drain_row),
    .carry_drain_r0    (carry_drain_r0),
    .carry_drain_index (carry_drain_index),
    .carry_drain_count (carry_drain_count),
    .carry_drain_sums  (carry_drain_sums)
  );

  // carried-row store
  logic          flush_valid;
  logic          flush_ready;
  logic [11:0]   flush_row;
  logic [7:0]    flush_word;
  logic [1:0]    flush_count;
  logic [101:0]  flush_sums;

  dnr_carry_store #(
    .LANES (LANES)
  ) u_carry_store (
    .clk               (core_clk),
    .rst_n             (core_reset_stage2),
    .stripe_start      (stripe_start),
    .stripe_width      (stripe_width),
    .stripe_height     (stripe_height),
    .batch_issue       (batch_issue),
    .batch_r0          (batch_r0),
    .batch_index       (batch_index),
    .batch_last        (batch_last),
    .store_ok          (store_ok),
    .fill_take         (fill_take),
    .fill_row          (fill_row),
    .fill_r0           (fill_r0),
    .fill_index        (fill_index),
    .fill_sums         (fill_sums),
    .carry_drain_valid (carry_drain_valid),
    .carry_drain_row   (carry_drain_row),
    .carry_drain_r0    (carry_drain_r0),
    .carry_drain_index (carry_drain_index),
    .carry_drain_count (carry_drain_count),
    .carry_drain_sums  (carry_drain_sums),
    .flush_valid       (flush_valid),
    .flush_ready       (flush_ready),
    .flush_row         (flush_row),
    .flush_word        (flush_word),
    .flush_count       (flush_count),
    .flush_sums        (flush_sums)
  );

  // normalizer and output
  dnr_normalizer #(
    .LANES (LANES)
  ) u_normalizer (
    .clk                (core_clk),
    .rst_n              (core_reset_stage2),
    .port_enable        (core_port_enable),
    .stripe_start       (stripe_start),
    .stripe_width       (stripe_width),
    .stripe_height      (stripe_height),
    .stripe_done        (stripe_done),
    .norm_drain_valid   (norm_drain_valid),
    .norm_drain_row     (norm_drain_row),
    .norm_drain_r0      (norm_drain_r0),
    .norm_drain_col     (norm_drain_col),
    .norm_drain_count   (norm_drain_count),
    .norm_drain_sums    (norm_drain_sums),
    .flush_valid        (flush_valid),
    .flush_ready        (flush_ready),
    .flush_row          (flush_row),
    .flush_word         (flush_word),
    .flush_count        (flush_count),
    .flush_sums         (flush_sums),
    .park_wr_valid      (park_wr_valid),
    .park_wr_row        (park_wr_row),
    .park_wr_macro      (park_wr_macro),
    .park_wr_word       (park_wr_word),
    .park_wr_data       (park_wr_data),
    .park_rd_valid      (park_rd_valid),
    .park_rd_row        (park_rd_row),
    .park_rd_macro      (park_rd_macro),
    .park_rd_word       (park_rd_word),
    .park_rd_data       (park_rd_data),
    .park_rd_data_valid (park_rd_data_valid),
    .park_rd_done       (park_rd_done),
    .park_next_row      (park_next_row),
    .m_axis_pix_tdata   (m_axis_pix_tdata),
    .m_axis_pix_tvalid  (m_axis_pix_tvalid),
    .m_axis_pix_tuser   (m_axis_pix_tuser),
    .m_axis_pix_tlast   (m_axis_pix_tlast),
    .m_axis_pix_tready  (m_axis_pix_tready)
  );

endmodule
