`timescale 1ns/1ps

module jihlava_nfc_tb;
  import jihlava_tb_pkg::*;

  // CLOCKS
  real period_ns = 1.0;
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;                // toggled only while the bench runs in scan mode
  logic [1:0] phase = 2'd3;             // phase of the current clk_core cycle, by the bench's own dividers
  logic [1:0] phase_skip = 2'd0;
  wire fabric_clk = ~phase[0];
  wire phy_clk = ~phase[1];
  real scan_period_ns = 10.0;
  bit scan_running = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) phase <= phase + 2'd1 + phase_skip;

  always begin
    wait (scan_running);
    #(scan_period_ns / 2.0) scan_clk = 1'b1;
    #(scan_period_ns / 2.0) scan_clk = 1'b0;
  end

  // RESETS AND ALIGNMENT
  logic rst_core_n = 1'b0;
  logic rst_h_n = 1'b0;
  logic rst_q_n = 1'b0;
  logic clk_div_sync = 1'b0;
  wire fabric_reset = !rst_core_n && !rst_h_n && !rst_q_n;

  // DUT PORTS
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [2:0] m_axi_awid;
  logic [63:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [2:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [2:0] m_axi_arid;
  logic [63:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [2:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [3:0] irq;
  logic codec_tx_valid;
  logic codec_tx_ready;
  logic [63:0] codec_tx_data;
  logic codec_tx_last;
  logic codec_tx_mode;
  logic codec_rx_valid;
  logic codec_rx_ready;
  logic [63:0] codec_rx_data;
  logic codec_rx_last;
  logic codec_rx_error;
  logic codec_flush;
  logic phy0_tx_valid;
  logic phy0_tx_ready;
  logic [2:0] phy0_tx_kind;
  logic [63:0] phy0_tx_data;
  logic phy0_tx_last;
  logic phy0_rx_valid;
  logic phy0_rx_ready;
  logic [63:0] phy0_rx_data;
  logic phy0_rx_last;
  logic phy0_flush;
  logic [3:0] phy0_ce_n;
  logic phy0_wp_n;
  logic [3:0] phy0_rb_n;
  logic phy1_tx_valid;
  logic phy1_tx_ready;
  logic [2:0] phy1_tx_kind;
  logic [63:0] phy1_tx_data;
  logic phy1_tx_last;
  logic phy1_rx_valid;
  logic phy1_rx_ready;
  logic [63:0] phy1_rx_data;
  logic phy1_rx_last;
  logic phy1_flush;
  logic [3:0] phy1_ce_n;
  logic phy1_wp_n;
  logic [3:0] phy1_rb_n;
  logic phy2_tx_valid;
  logic phy2_tx_ready;
  logic [2:0] phy2_tx_kind;
  logic [63:0] phy2_tx_data;
  logic phy2_tx_last;
  logic phy2_rx_valid;
  logic phy2_rx_ready;
  logic [63:0] phy2_rx_data;
  logic phy2_rx_last;
  logic phy2_flush;
  logic [3:0] phy2_ce_n;
  logic phy2_wp_n;
  logic [3:0] phy2_rb_n;
  logic phy3_tx_valid;
  logic phy3_tx_ready;
  logic [2:0] phy3_tx_kind;
  logic [63:0] phy3_tx_data;
  logic phy3_tx_last;
  logic phy3_rx_valid;
  logic phy3_rx_ready;
  logic [63:0] phy3_rx_data;
  logic phy3_rx_last;
  logic phy3_flush;
  logic [3:0] phy3_ce_n;
  logic phy3_wp_n;
  logic [3:0] phy3_rb_n;
  assign scan_in = '0;
  assign ahb_hready = ahb_hreadyout;

  jihlava_nfc dut (
    .clk_core        (clk_core),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_h_n         (rst_h_n),
    .rst_q_n         (rst_q_n),
    .clk_div_sync    (clk_div_sync),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .codec_tx_valid  (codec_tx_valid),
    .codec_tx_ready  (codec_tx_ready),
    .codec_tx_data   (codec_tx_data),
    .codec_tx_last   (codec_tx_last),
    .codec_tx_mode   (codec_tx_mode),
    .codec_rx_valid  (codec_rx_valid),
    .codec_rx_ready  (codec_rx_ready),
    .codec_rx_data   (codec_rx_data),
    .codec_rx_last   (codec_rx_last),
    .codec_rx_error  (codec_rx_error),
    .codec_flush     (codec_flush),
    .phy0_tx_valid   (phy0_tx_valid),
    .phy0_tx_ready   (phy0_tx_ready),
    .phy0_tx_kind    (phy0_tx_kind),
    .phy0_tx_data    (phy0_tx_data),
    .phy0_tx_last    (phy0_tx_last),
    .phy0_rx_valid   (phy0_rx_valid),
    .phy0_rx_ready   (phy0_rx_ready),
    .phy0_rx_data    (phy0_rx_data),
    .phy0_rx_last    (phy0_rx_last),
    .phy0_flush      (phy0_flush),
    .phy0_ce_n       (phy0_ce_n),
    .phy0_wp_n       (phy0_wp_n),
    .phy0_rb_n       (phy0_rb_n),
    .phy1_tx_valid   (phy1_tx_valid),
    .phy1_tx_ready   (phy1_tx_ready),
    .phy1_tx_kind    (phy1_tx_kind),
    .phy1_tx_data    (phy1_tx_data),
    .phy1_tx_last    (phy1_tx_last),
    .phy1_rx_valid   (phy1_rx_valid),
    .phy1_rx_ready   (phy1_rx_ready),
    .phy1_rx_data    (phy1_rx_data),
    .phy1_rx_last    (phy1_rx_last),
    .phy1_flush      (phy1_flush),
    .phy1_ce_n       (phy1_ce_n),
    .phy1_wp_n       (phy1_wp_n),
    .phy1_rb_n       (phy1_rb_n),
    .phy2_tx_valid   (phy2_tx_valid),
    .phy2_tx_ready   (phy2_tx_ready),
    .phy2_tx_kind    (phy2_tx_kind),
    .phy2_tx_data    (phy2_tx_data),
    .phy2_tx_last    (phy2_tx_last),
    .phy2_rx_valid   (phy2_rx_valid),
    .phy2_rx_ready   (phy2_rx_ready),
    .phy2_rx_data    (phy2_rx_data),
    .phy2_rx_last    (phy2_rx_last),
    .phy2_flush      (phy2_flush),
    .phy2_ce_n       (phy2_ce_n),
    .phy2_wp_n       (phy2_wp_n),
    .phy2_rb_n       (phy2_rb_n),
    .phy3_tx_valid   (phy3_tx_valid),
    .phy3_tx_ready   (phy3_tx_ready),
    .phy3_tx_kind    (phy3_tx_kind),
    .phy3_tx_data    (phy3_tx_data),
    .phy3_tx_last    (phy3_tx_last),
    .phy3_rx_valid   (phy3_rx_valid),
    .phy3_rx_ready   (phy3_rx_ready),
    .phy3_rx_data    (phy3_rx_data),
    .phy3_rx_last    (phy3_rx_last),
    .phy3_flush      (phy3_flush),
    .phy3_ce_n       (phy3_ce_n),
    .phy3_wp_n       (phy3_wp_n),
    .phy3_rb_n       (phy3_rb_n)
  );

  // MODELS
  host_memory memory (
    .clk(fabric_clk),
    .fabric_reset(fabric_reset),
    .rst_h_n(rst_h_n),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  // In scan mode the AHB slave runs on scan_clk, and so does the firmware model.
  wire firmware_clk = scan_mode ? scan_clk : fabric_clk;

  ahb_firmware firmware (
    .clk(firmware_clk),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .irq(irq)
  );

  codec_model codec (
    .clk(clk_core),
    .tx_valid(codec_tx_valid),
    .tx_ready(codec_tx_ready),
    .tx_data(codec_tx_data),
    .tx_last(codec_tx_last),
    .tx_mode(codec_tx_mode),
    .rx_valid(codec_rx_valid),
    .rx_ready(codec_rx_ready),
    .rx_data(codec_rx_data),
    .rx_last(codec_rx_last),
    .rx_error(codec_rx_error),
    .flush(codec_flush)
  );

  phy_nand_model #(.CHANNEL(0)) phy0 (
    .clk(phy_clk),
    .tx_valid(phy0_tx_valid),
    .tx_ready(phy0_tx_ready),
    .tx_kind(phy0_tx_kind),
    .tx_data(phy0_tx_data),
    .tx_last(phy0_tx_last),
    .rx_valid(phy0_rx_valid),
    .rx_ready(phy0_rx_ready),
    .rx_data(phy0_rx_data),
    .rx_last(phy0_rx_last),
    .flush(phy0_flush),
    .ce_n(phy0_ce_n),
    .wp_n(phy0_wp_n),
    .rb_n(phy0_rb_n)
  );

  phy_nand_model #(.CHANNEL(1)) phy1 (
    .clk(phy_clk),
    .tx_valid(phy1_tx_valid),
    .tx_ready(phy1_tx_ready),
    .tx_kind(phy1_tx_kind),
    .tx_data(phy1_tx_data),
    .tx_last(phy1_tx_last),
    .rx_valid(phy1_rx_valid),
    .rx_ready(phy1_rx_ready),
    .rx_data(phy1_rx_data),
    .rx_last(phy1_rx_last),
    .flush(phy1_flush),
    .ce_n(phy1_ce_n),
    .wp_n(phy1_wp_n),
    .rb_n(phy1_rb_n)
  );

  phy_nand_model #(.CHANNEL(2)) phy2 (
    .clk(phy_clk),
    .tx_valid(phy2_tx_valid),
    .tx_ready(phy2_tx_ready),
    .tx_kind(phy2_tx_kind),
    .tx_data(phy2_tx_data),
    .tx_last(phy2_tx_last),
    .rx_valid(phy2_rx_valid),
    .rx_ready(phy2_rx_ready),
    .rx_data(phy2_rx_data),
    .rx_last(phy2_rx_last),
    .flush(phy2_flush),
    .ce_n(phy2_ce_n),
    .wp_n(phy2_wp_n),
    .rb_n(phy2_rb_n)
  );

  phy_nand_model #(.CHANNEL(3)) phy3 (
    .clk(phy_clk),
    .tx_valid(phy3_tx_valid),
    .tx_ready(phy3_tx_ready),
    .tx_kind(phy3_tx_kind),
    .tx_data(phy3_tx_data),
    .tx_last(phy3_tx_last),
    .rx_valid(phy3_rx_valid),
    .rx_ready(phy3_rx_ready),
    .rx_data(phy3_rx_data),
    .rx_last(phy3_rx_last),
    .flush(phy3_flush),
    .ce_n(phy3_ce_n),
    .wp_n(phy3_wp_n),
    .rb_n(phy3_rb_n)
  );

  scoreboard sb ();

  realtime drive_delay = 0.25;

  // Loops that wait on time take their bounds from variables, so that Verilator keeps them as loops.
  int channel_count = 0;
  int sweep_count = 0;

  // REPORTING
  function automatic void fail(string text);
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("NOTE at %0.1f ns: %s", $realtime, text);
  endfunction

  // EDGE ALIGNMENT
  // Outputs are sampled in the middle of every clk_core cycle. A change since the last sample happened at the rising
  // edge that opened this cycle, so the phase of the cycle tells whether that edge was one of the output's clock.
  wire [347:0] fabric_outputs = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awvalid,
                                 m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_wvalid, m_axi_bready, m_axi_arid,
                                 m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arvalid, m_axi_rready,
                                 ahb_hreadyout, ahb_hresp, ahb_hrdata, irq};
  wire [303:0] phy_outputs = {phy0_tx_valid, phy0_tx_kind, phy0_tx_data, phy0_tx_last, phy0_rx_ready, phy0_flush,
                              phy0_ce_n, phy0_wp_n, phy1_tx_valid, phy1_tx_kind, phy1_tx_data, phy1_tx_last,
                              phy1_rx_ready, phy1_flush, phy1_ce_n, phy1_wp_n, phy2_tx_valid, phy2_tx_kind,
                              phy2_tx_data, phy2_tx_last, phy2_rx_ready, phy2_flush, phy2_ce_n, phy2_wp_n,
                              phy3_tx_valid, phy3_tx_kind, phy3_tx_data, phy3_tx_last, phy3_rx_ready, phy3_flush,
                              phy3_ce_n, phy3_wp_n};
  bit edge_check = 1'b0;
  bit edge_count_only = 1'b0;
  int off_edge_fabric = 0;
  int off_edge_phy = 0;
  logic [347:0] fabric_sample = '0;
  logic [303:0] phy_sample = '0;

  always @(negedge clk_core) begin
    if (edge_check && fabric_outputs != fabric_sample && phase[0]) begin
      if (edge_count_only) off_edge_fabric++;
      else fail($sformatf("clk_h output bits %h changed in phase %0d, after no rising edge of the fabric clock",
                          fabric_outputs ^ fabric_sample, phase));
    end
    if (edge_check && phy_outputs != phy_sample && phase != 2'd0) begin
      if (edge_count_only) off_edge_phy++;
      else fail($sformatf("PHY output bits %h changed in phase %0d, after no rising edge of the PHY clock",
                          phy_outputs ^ phy_sample, phase));
    end
    fabric_sample = fabric_outputs;
    phy_sample = phy_outputs;
  end

  // SCAN MODE EDGES
  // With scan_mode high every domain runs on scan_clk, so no output may move between two of its rising edges.
  bit scan_check = 1'b0;
  logic [347:0] scan_fabric_sample = '0;
  logic [303:0] scan_phy_sample = '0;

  always @(posedge scan_clk) begin
    if (scan_check && fabric_outputs != scan_fabric_sample)
      fail($sformatf("clk_h output bits %h changed in scan mode between two rising edges of scan_clk",
                     fabric_outputs ^ scan_fabric_sample));
    if (scan_check && phy_outputs != scan_phy_sample)
      fail($sformatf("PHY output bits %h changed in scan mode between two rising edges of scan_clk",
                     phy_outputs ^ scan_phy_sample));
    #(scan_period_ns / 10.0);
    scan_fabric_sample = fabric_outputs;
    scan_phy_sample = phy_outputs;
  end

  // RESET BEHAVIOR AT THE PORTS
  int low_cycles [3] = '{default: 0};   // clk_core cycles that rst_core_n, rst_h_n and rst_q_n have been low
  int q_high_cycles = 0;
  bit reset_check = 1'b0;
  bit model_check = 1'b0;
  realtime last_release = 0.0;

  function automatic bit reset_deep();
    return low_cycles[0] >= 24 || low_cycles[1] >= 24 || low_cycles[2] >= 24;
  endfunction

  function automatic bit abort_deep();
    return reset_check && (low_cycles[0] >= 24 || low_cycles[2] >= 24);
  endfunction

  function automatic bit resets_released();
    return rst_core_n && rst_h_n && rst_q_n;
  endfunction

  function automatic bit reset_recent();
    return !rst_core_n || !rst_h_n || !rst_q_n || $realtime - last_release < 3000.0;
  endfunction

  always @(posedge clk_core) begin
    low_cycles[0] <= rst_core_n ? 0 : low_cycles[0] + 1;
    low_cycles[1] <= rst_h_n ? 0 : low_cycles[1] + 1;
    low_cycles[2] <= rst_q_n ? 0 : low_cycles[2] + 1;
    q_high_cycles <= rst_q_n ? q_high_cycles + 1 : 0;
    if (reset_check && reset_deep() && (!codec_flush || codec_tx_valid || codec_rx_ready))
      fail($sformatf("under reset codec_flush %0d, codec_tx_valid %0d, codec_rx_ready %0d", codec_flush,
                     codec_tx_valid, codec_rx_ready));
  end

  always @(posedge phy_clk) begin
    if (reset_check && reset_deep()) begin
      if (!phy0_flush || phy0_tx_valid || phy0_rx_ready || phy0_ce_n != 4'hF) fail("PHY 0 port active under reset");
      if (!phy1_flush || phy1_tx_valid || phy1_rx_ready || phy1_ce_n != 4'hF) fail("PHY 1 port active under reset");
      if (!phy2_flush || phy2_tx_valid || phy2_rx_ready || phy2_ce_n != 4'hF) fail("PHY 2 port active under reset");
      if (!phy3_flush || phy3_tx_valid || phy3_rx_ready || phy3_ce_n != 4'hF) fail("PHY 3 port active under reset");
    end
    if (reset_check && q_high_cycles >= 32 && !(phy0_wp_n && phy1_wp_n && phy2_wp_n && phy3_wp_n))
      fail("phy_wp_n low while the clk_q domain is out of reset");
  end

  // PHY SETTINGS
  function automatic void set_phy_timing(int channel, logic [31:0] value);
    case (channel)
      0: phy0.timing = value;
      1: phy1.timing = value;
      2: phy2.timing = value;
      default: phy3.timing = value;
    endcase
  endfunction

  function automatic void set_phy(int channel, bit paced, bit no_wait, int stall, int busy);
    case (channel)
      0: begin phy0.paced = paced; phy0.check_no_wait = no_wait; phy0.stall_percent = stall; phy0.busy_cycles = busy; end
      1: begin phy1.paced = paced; phy1.check_no_wait = no_wait; phy1.stall_percent = stall; phy1.busy_cycles = busy; end
      2: begin phy2.paced = paced; phy2.check_no_wait = no_wait; phy2.stall_percent = stall; phy2.busy_cycles = busy; end
      default: begin
        phy3.paced = paced;
        phy3.check_no_wait = no_wait;
        phy3.stall_percent = stall;
        phy3.busy_cycles = busy;
      end
    endcase
  endfunction

  function automatic longint phy_data_words(int channel);
    case (channel)
      0: return phy0.data_bytes / 8;
      1: return phy1.data_bytes / 8;
      2: return phy2.data_bytes / 8;
      default: return phy3.data_bytes / 8;
    endcase
  endfunction

  function automatic int phy_pending(int channel);
    case (channel)
      0: return phy0.requests.size() + (phy0.state != 0 ? 1 : 0);
      1: return phy1.requests.size() + (phy1.state != 0 ? 1 : 0);
      2: return phy2.requests.size() + (phy2.state != 0 ? 1 : 0);
      default: return phy3.requests.size() + (phy3.state != 0 ? 1 : 0);
    endcase
  endfunction

  function automatic bit phy_flushing();
    return phy0_flush || phy1_flush || phy2_flush || phy3_flush;
  endfunction

  // SEQUENCING HELPERS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // The pulse is high for the bench's phase-0 cycle.
  task automatic pulse_div_sync();
    do @(negedge clk_core); while (phase != 2'd3);
    @(posedge clk_core);
    #(drive_delay) clk_div_sync = 1'b1;
    @(posedge clk_core);
    #(drive_delay) clk_div_sync = 1'b0;
  endtask

  task automatic shift_phase(input int amount);
    @(negedge clk_core);
    phase_skip = 2'(amount);
    @(negedge clk_core);
    phase_skip = 2'd0;
  endtask

  // mask bit 0 is rst_core_n, bit 1 rst_h_n, bit 2 rst_q_n
  task automatic assert_resets(input logic [2:0] mask);
    @(negedge clk_core);
    if (mask[0]) rst_core_n = 1'b0;
    if (mask[1]) rst_h_n = 1'b0;
    if (mask[2]) rst_q_n = 1'b0;
  endtask

  task automatic release_one(input int which, input bit spread);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_h_n = 1'b1;
      default: rst_q_n = 1'b1;
    endcase
    last_release = $realtime;
    if (spread) repeat ($urandom_range(0, 3)) @(negedge clk_core);
  endtask

  // With spread set the resets of the mask are released in random order, up to 3 clk_core cycles apart.
  task automatic release_resets(input logic [2:0] mask, input bit spread);
    int order [3];
    int pick;
    order = '{0, 1, 2};
    if (spread) begin
      pick = $urandom_range(0, 2);
      {order[2], order[pick]} = {order[pick], order[2]};
      pick = $urandom_range(0, 1);
      {order[1], order[pick]} = {order[pick], order[1]};
    end
    @(negedge clk_core);
    if (mask[order[0]]) release_one(order[0], spread);
    if (mask[order[1]]) release_one(order[1], spread);
    if (mask[order[2]]) release_one(order[2], spread);
  endtask

  task automatic wait_flush_low(input real limit_ns);
    realtime start;
    start = $realtime;
    while (codec_flush || phy_flushing()) begin
      if ($realtime - start > limit_ns) fail("flush outputs still high after the resets were released");
      @(posedge clk_core);
    end
  endtask

  // A reset of exactly the minimum length, 32 clk_q cycles, with the expectations it sets.
  task automatic reset_pulse(input logic [2:0] mask, input int length);
    bit clk_h_reset;
    clk_h_reset = mask[1];
    for (int channel = 0; channel < channel_count; channel++) sb.expect_abort(channel, clk_h_reset);
    assert_resets(mask);
    repeat (12) @(negedge clk_core);
    if (clk_h_reset) begin
      for (int channel = 0; channel < channel_count; channel++) begin
        sb.close_channel(channel);
        firmware.int_enable[channel] = 2'b00;
        firmware.hold[channel] = 1'b0;
        set_phy_timing(channel, TIMING_RESET);
      end
    end
    repeat (length - 12) @(negedge clk_core);
    release_resets(mask, 1'b1);
  endtask

  // After a reset of the clk_h domain the slave answers OKAY only once every accepted burst has ended.
  task automatic recover(input logic [2:0] mask);
    if (mask[1]) begin
      firmware.wait_ready(400);
      if (memory.reads.size() != 0 || memory.writes.size() != 0 || memory.responses.size() != 0)
        fail($sformatf("clk_h domain out of reset with %0d reads, %0d writes and %0d responses open",
                       memory.reads.size(), memory.writes.size(), memory.responses.size()));
    end
    wait_flush_low(2000.0);
  endtask

  logic [31:0] config_value;

  task automatic power_up();
    core_cycles(6);
    pulse_div_sync();
    core_cycles(4);
    edge_check = 1'b1;
    repeat (128) @(negedge clk_core);
    reset_check = 1'b1;
    model_check = 1'b1;
    release_resets(3'b111, 1'b1);
    firmware.wait_ready(200);
    wait_flush_low(2000.0);
    firmware.expect_reg(REG_VERSION, 32'hFFFF_FFFF, 32'h0001_0000, "VERSION");
    firmware.expect_reg(REG_CONFIG, 32'h0000_FF00, 32'h0000_0400, "CONFIG channels");
    firmware.read_reg(REG_CONFIG, config_value);
    if (config_value[7:0] < 8'd4 || config_value[7:0] > 8'd16) fail($sformatf("CONFIG gives OPQ_DEPTH %0d",
                                                                              config_value[7:0]));
    channel_count = int'(config_value[15:8]);
  endtask

  task automatic start_all(input logic [1:0] interrupts);
    for (int channel = 0; channel < channel_count; channel++) firmware.start_channel(channel, interrupts, 1'b0);
  endtask

  task automatic ring_all();
    for (int channel = 0; channel < channel_count; channel++) begin
      if (sb.pending[channel].size() > 0) firmware.ring(channel);
    end
  endtask

  task automatic settle_all(input real limit_ns);
    for (int channel = 0; channel < channel_count; channel++) firmware.wait_settled(channel, limit_ns);
  endtask

  task automatic quiet_all();
    for (int channel = 0; channel < channel_count; channel++) firmware.check_quiet(channel);
  endtask

  task automatic expect_halt(input int channel, input int code);
    firmware.expect_reg(channel_register(channel, CH_STATUS), 32'h0000_00F2, 32'(code << 4) | 32'h2,
                        $sformatf("channel %0d halted with CODE %0d", channel, code));
  endtask

  function automatic logic [23:0] make_row(int group, int block, int page);
    return {8'(group), 10'(block), 6'(page)};
  endfunction

  // Waits until the PHY of a channel has moved more page words since the call.
  task automatic wait_data_words(input int channel, input longint words, input real limit_ns);
    realtime start;
    longint base;
    start = $realtime;
    base = phy_data_words(channel);
    while (phy_data_words(channel) < base + words) begin
      if ($realtime - start > limit_ns) fail($sformatf("PHY %0d moved no %0d data words", channel, words));
      @(posedge phy_clk);
    end
  endtask

  // PORT RATE
  function automatic longint port_bytes();
    return phy0.data_bytes + phy1.data_bytes + phy2.data_bytes + phy3.data_bytes;
  endfunction

  function automatic realtime port_first();
    realtime first;
    first = phy0.first_data_time;
    if (phy1.first_data_time < first) first = phy1.first_data_time;
    if (phy2.first_data_time < first) first = phy2.first_data_time;
    if (phy3.first_data_time < first) first = phy3.first_data_time;
    return first;
  endfunction

  function automatic realtime port_last();
    realtime last;
    last = phy0.last_data_time;
    if (phy1.last_data_time > last) last = phy1.last_data_time;
    if (phy2.last_data_time > last) last = phy2.last_data_time;
    if (phy3.last_data_time > last) last = phy3.last_data_time;
    return last;
  endfunction

  function automatic void clear_port_counts();
    phy0.data_bytes = 0;
    phy1.data_bytes = 0;
    phy2.data_bytes = 0;
    phy3.data_bytes = 0;
    phy0.first_data_time = -1.0;
    phy1.first_data_time = -1.0;
    phy2.first_data_time = -1.0;
    phy3.first_data_time = -1.0;
    phy0.wait_slots = 0;
    phy1.wait_slots = 0;
    phy2.wait_slots = 0;
    phy3.wait_slots = 0;
  endfunction

  function automatic int phy_wait_slots(int channel);
    case (channel)
      0: return phy0.wait_slots;
      1: return phy1.wait_slots;
      2: return phy2.wait_slots;
      default: return phy3.wait_slots;
    endcase
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int id;
    longint bytes;
    realtime first;
    realtime last;
    real mbps;
    start_all(2'b00);
    for (int channel = 0; channel < channel_count; channel++) begin
      for (int index = 0; index < 8; index++) begin
        sb.add(channel, index % 2 == 0 ? OPCODE_PROGRAM : OPCODE_READ, index / 2,
                               make_row(channel + 1, index / 2, 0), index == 7, id);
      end
    end
    ring_all();
    settle_all(300000.0);
    quiet_all();
    bytes = port_bytes();
    first = port_first();
    last = port_last();
    if (bytes != 64'd32 * 64'd16384) fail($sformatf("workload moved %0d page bytes at the PHY ports, not 524288", bytes));
    mbps = real'(bytes) / (last - first) * 1000.0;
    note($sformatf("workload: %0d page bytes between %0.1f ns and %0.1f ns", bytes, first, last));
    $display("FIGURE throughput_mbps %0d", int'(mbps));
  endtask

  // LANE RATE
  task automatic test_lane_rate();
    int id;
    longint words [CHANNELS];
    int quiet;
    codec.always_ready = 1'b1;
    codec.latency = 8;
    memory.hold_w = 1'b1;
    start_all(2'b00);
    for (int channel = 0; channel < channel_count; channel++) begin
      sb.add(channel, OPCODE_READ, channel, make_row(channel + 8, 1, 3), 1'b0, id);
    end
    ring_all();

    // With the write data held the lane cannot start a read codeword, so the PHYs fill all eight buffers and stop.
    quiet = 0;
    while (quiet < 1500) begin
      for (int channel = 0; channel < channel_count; channel++) words[channel] = phy_data_words(channel);
      @(posedge clk_core);
      quiet++;
      for (int channel = 0; channel < channel_count; channel++) if (phy_data_words(channel) != words[channel]) quiet = 0;
      if ($realtime > 40000.0) fail("the PHYs never stopped while the host writes were held");
    end
    for (int channel = 0; channel < channel_count; channel++) begin
      if (words[channel] < 2 * CW_WORDS) fail($sformatf("channel %0d stopped after %0d words, before both buffers were full",
                                                        channel, words[channel]));
    end
    codec.measure_run = 1'b1;
    memory.hold_w = 1'b0;
    settle_all(100000.0);
    quiet_all();
    note($sformatf("lane: longest run of back-to-back codec_tx beats is %0d", codec.tx_run_max));
    if (codec.tx_run_max < 2048) fail($sformatf("the transmit lane moved at most %0d beats in consecutive cycles, not 2048",
                                                codec.tx_run_max));
  endtask

  // PACED PHYS
  task automatic test_paced();
    int id;
    int kind;
    for (int channel = 0; channel < channel_count; channel++) set_phy(channel, 1'b1, 1'b1, 0, 0);
    codec.latency = 32;
    start_all(2'b00);
    for (int channel = 0; channel < channel_count; channel++) begin
      for (int index = 0; index < 3; index++) begin
        kind = (index + channel) % 2 == 0 ? OPCODE_READ : OPCODE_PROGRAM;
        sb.add(channel, kind, (channel + index) % 4, make_row(channel + 16, index, 7), 1'b0, id);
      end
    end
    ring_all();
    settle_all(200000.0);
    quiet_all();
  endtask

  // WORST START
  // Both buffers of every channel are filled with page programs while the PHYs take no word. The four PHYs are then
  // let go on one clk_q edge, so all four channels ask for a refill at once. At the NV-DDR3 pace the command and
  // status bus time alone keeps the rate under 6,400 MB/s, so that variant is held to no PHY wait instead.
  task automatic test_worst_start(input bit paced);
    int id;
    int codewords;
    int waited;
    longint bytes;
    realtime first;
    realtime last;
    real mbps;
    string waits;
    realtime start;
    codec.always_ready = 1'b0;
    codec.measure_run = 1'b0;
    codec.latency = 16;
    codewords = codec.encoded;
    for (int channel = 0; channel < channel_count; channel++) set_phy(channel, paced, 1'b0, 100, 0);
    start_all(2'b00);
    for (int channel = 0; channel < channel_count; channel++) begin
      for (int index = 0; index < 8; index++) begin
        sb.add(channel, OPCODE_PROGRAM, index % 4, make_row(channel + 56, 1, index), index == 7, id);
      end
    end
    ring_all();

    // all eight buffers full, and nothing more from the codec
    start = $realtime;
    while (codec.encoded < codewords + 2 * channel_count || codec.held() != 0) begin
      if ($realtime - start > 40000.0) fail("the eight buffers were not filled while the PHYs were held");
      @(posedge clk_core);
    end
    core_cycles(600);
    if (codec.encoded != codewords + 2 * channel_count)
      fail($sformatf("the codec encoded %0d codewords, not 8, while the PHYs were held", codec.encoded - codewords));

    // release on one clk_q edge
    clear_port_counts();
    @(negedge phy_clk);
    for (int channel = 0; channel < channel_count; channel++) set_phy(channel, paced, 1'b0, 0, 0);
    settle_all(200000.0);
    quiet_all();

    bytes = port_bytes();
    first = port_first();
    last = port_last();
    if (bytes != 64'd32 * 64'd16384) fail($sformatf("worst start moved %0d page bytes at the PHY ports, not 524288",
                                                    bytes));
    if (phy0.first_data_time != first || phy1.first_data_time != first || phy2.first_data_time != first ||
        phy3.first_data_time != first) fail("the four PHYs did not take their first data word in the same cycle");
    waits = "";
    waited = 0;
    for (int channel = 0; channel < channel_count; channel++) begin
      waits = {waits, $sformatf(" %0d", phy_wait_slots(channel))};
      waited += phy_wait_slots(channel);
    end
    mbps = real'(bytes) / (last - first) * 1000.0;
    note($sformatf("worst start: %0d page bytes between %0.1f ns and %0.1f ns (%0d MB/s), data slots waited per PHY:%s",
                   bytes, first, last, int'(mbps), waits));
    if (paced) begin
      if (waited != 0) fail($sformatf("at the NV-DDR3 pace the PHYs waited %0d data slots", waited));
    end else begin
      $display("FIGURE throughput_mbps %0d", int'(mbps));
      if (mbps < 6400.0) fail($sformatf("worst start sustained %0d MB/s, under 6,400", int'(mbps)));
    end
  endtask

  // DIRECTED: REGISTERS
  // Each step writes a value, or reads and compares under a mask.
  typedef struct {
    bit write;
    logic [31:0] addr;
    logic [31:0] mask;
    logic [31:0] value;
    string what;
  } step_t;
  step_t steps [$];

  function automatic void step(bit write, logic [31:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    step_t entry;
    entry.write = write;
    entry.addr = addr;
    entry.mask = mask;
    entry.value = value;
    entry.what = what;
    steps.push_back(entry);
  endfunction

  function automatic void register_steps();
    logic [31:0] reserved [9];
    logic [31:0] base;
    reserved = '{32'h00C, 32'h010, 32'h0FC, 32'h124, 32'h13C, 32'h17C, 32'h200, 32'h7F0, 32'hFFC};
    step(0, REG_ID, '1, 32'h4A4E_4643, "ID");
    step(0, 32'h0012_3000, '1, 32'h4A4E_4643, "ID through address bits 31:12");
    step(0, 32'hFFFF_F004, '1, 32'h0001_0000, "VERSION through address bits 31:12");
    step(1, REG_ID, '1, 32'h0, "");
    step(0, REG_ID, '1, 32'h4A4E_4643, "ID after a write");
    for (int index = 0; index < 9; index++) begin
      step(1, reserved[index], '1, '1, "");
      step(0, reserved[index], '1, 32'h0, "reserved address");
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      base = channel_register(channel, 0);
      step(0, base + CH_TIMING, '1, TIMING_RESET, "TIMING reset value");
      step(0, base + CH_CONTROL, 32'h3, 32'h0, "CONTROL reset value");
      step(0, base + CH_STATUS, 32'hF3, 32'h0, "STATUS reset value");
      step(0, base + CH_COUNTS, '1, 32'h0, "COUNTS reset value");
      step(0, base + CH_INT_STATUS, 32'h3, 32'h0, "INT_STATUS reset value");
      step(0, base + CH_INT_ENABLE, 32'h3, 32'h0, "INT_ENABLE reset value");
      step(1, base + CH_TIMING, '1, 32'h1122_3344 + 32'(channel), "");
      step(0, base + CH_TIMING, '1, 32'h1122_3344 + 32'(channel), "TIMING");
      step(1, base + CH_TIMING, '1, TIMING_RESET, "");
      step(1, base + CH_HEAD_LO, '1, '1, "");
      step(0, base + CH_HEAD_LO, '1, 32'hFFFF_FFE0, "HEAD_LO");
      step(1, base + CH_HEAD_HI, '1, 32'h8765_4321 ^ 32'(channel), "");
      step(0, base + CH_HEAD_HI, '1, 32'h8765_4321 ^ 32'(channel), "HEAD_HI");
      step(0, base + CH_DOORBELL, '1, 32'h0, "DOORBELL read");
      step(1, base + CH_DOORBELL, '1, 32'd5, "");
      step(0, base + CH_COUNTS, 32'hFFFF, 32'h0, "AVAIL after a doorbell while disabled");
      step(1, base + CH_INT_ENABLE, '1, 32'h3, "");
      step(0, base + CH_INT_ENABLE, 32'h3, 32'h3, "INT_ENABLE");
      step(1, base + CH_INT_ENABLE, '1, 32'h0, "");
      step(1, base + CH_STATUS, '1, '1, "");
      step(1, base + CH_COUNTS, '1, '1, "");
      step(1, base + CH_INT_STATUS, '1, 32'h3, "");
      step(0, base + CH_STATUS, 32'hF3, 32'h0, "STATUS after a write");
      step(0, base + CH_COUNTS, '1, 32'h0, "COUNTS after a write");
      step(0, base + CH_INT_STATUS, 32'h3, 32'h0, "INT_STATUS after a write");

      // HEAD holds while the channel is enabled; AVAIL is 0, so nothing is fetched
      step(1, base + CH_HEAD_LO, '1, 32'h0000_1000, "");
      step(1, base + CH_HEAD_HI, '1, 32'h0000_0077, "");
      step(1, base + CH_CONTROL, '1, 32'h1, "");
      step(0, base + CH_STATUS, 32'h1, 32'h1, "STATUS.ACTIVE while enabled");
      step(1, base + CH_HEAD_LO, '1, 32'h0000_2000, "");
      step(1, base + CH_HEAD_HI, '1, 32'h0000_0066, "");
      step(0, base + CH_HEAD_LO, '1, 32'h0000_1000, "HEAD_LO while enabled");
      step(0, base + CH_HEAD_HI, '1, 32'h0000_0077, "HEAD_HI while enabled");
      step(0, base + CH_CONTROL, 32'h3, 32'h1, "CONTROL");
      step(1, base + CH_CONTROL, '1, 32'h0, "");
    end
  endfunction

  task automatic directed_registers();
    register_steps();
    while (steps.size() > 0) begin
      if (steps[0].write) firmware.write_reg(steps[0].addr, steps[0].value);
      else firmware.expect_reg(steps[0].addr, steps[0].mask, steps[0].value, steps[0].what);
      void'(steps.pop_front());
    end
    for (int channel = 0; channel < channel_count; channel++) firmware.stop_channel(channel);
  endtask

  // DIRECTED: ERASE ON EVERY CHANNEL AND CHIP ENABLE, WITH THE DONE INTERRUPT
  task automatic directed_erase();
    int id;
    logic [23:0] row;
    start_all(2'b01);
    for (int channel = 0; channel < channel_count; channel++) begin
      for (int ce = 0; ce < channel_count; ce++) begin
        row = make_row(channel + 32, ce * 3 + 1, 5);
        sb.preload(channel, ce, {row[23:6], 6'd0});
        sb.preload(channel, ce, {row[23:6], 6'd9});
        sb.add(channel, OPCODE_ERASE, ce, row, ce == 3, id);
      end
    end
    ring_all();
    for (int channel = 0; channel < channel_count; channel++) begin
      firmware.wait_irq(channel, 20000.0);
      firmware.wait_settled(channel, 20000.0);
      firmware.check_quiet(channel);
      for (int ce = 0; ce < channel_count; ce++) begin
        row = make_row(channel + 32, ce * 3 + 1, 0);
        if (sb.nand_programmed(channel, ce, row) || sb.nand_programmed(channel, ce, row + 24'd9))
          fail($sformatf("block erase on channel %0d chip enable %0d left its block programmed", channel, ce));
      end
      firmware.clear_interrupts(channel);
    end
  endtask

  // DIRECTED: READ COMPLETION BOUND, HOLD, ARRAY TIME, STATUS POLLING AND TIMING VALUES
  task automatic directed_pages();
    int id;
    firmware.start_channel(0, 2'b11, 1'b0);
    sb.add(0, OPCODE_READ, 2, make_row(40, 3, 1), 1'b1, id);
    sb.descs[id].bound = 1'b1;
    firmware.ring(0);
    firmware.wait_irq(0, 30000.0);
    firmware.wait_settled(0, 30000.0);
    firmware.check_quiet(0);
    firmware.clear_interrupts(0);
    if (sb.bound_checked == 0) fail("the completion bound of the page read was not measured");
    note($sformatf("page read record address %0d clk_h cycles after the codec's last beat", sb.bound_worst));

    firmware.start_channel(2, 2'b01, 1'b1);
    sb.add(2, OPCODE_READ, 1, make_row(41, 4, 2), 1'b1, id);
    firmware.start_channel(1, 2'b00, 1'b0);
    firmware.set_timing(1, 32'h0605_FF03);
    set_phy(1, 1'b0, 1'b0, 0, 40);
    phy1.status_not_ready = 2;
    sb.add(1, OPCODE_PROGRAM, 3, make_row(42, 5, 3), 1'b0, id);
    firmware.start_channel(3, 2'b00, 1'b0);
    firmware.set_timing(3, 32'h0902_0a05);
    set_phy(3, 1'b0, 1'b0, 0, 60);
    sb.add(3, OPCODE_READ, 0, make_row(43, 6, 4), 1'b0, id);
    ring_all();
    settle_all(40000.0);
    quiet_all();
    firmware.clear_interrupts(2);
    if (phy1.status_not_ready != 0) fail("the program completed without polling the status again");

    // read back the page just programmed with the slower timing
    sb.add(1, OPCODE_READ, 3, make_row(42, 5, 3), 1'b0, id);
    firmware.ring(1);
    firmware.wait_settled(1, 30000.0);
    firmware.check_quiet(1);
    firmware.set_timing(1, TIMING_RESET);
    firmware.set_timing(3, TIMING_RESET);
    set_phy(1, 1'b0, 1'b0, 0, 0);
    set_phy(3, 1'b0, 1'b0, 0, 0);
  endtask

  // DIRECTED: INVALID OPCODES, HALT, AVAIL LIMIT AND RESTART
  task automatic directed_invalid();
    int id;
    int fetches;
    firmware.start_channel(3, 2'b10, 1'b0);
    sb.add(3, OPCODE_ERASE, 0, make_row(44, 1, 0), 1'b0, id);
    sb.add(3, 0, 1, make_row(44, 2, 0), 1'b0, id);
    sb.add(3, OPCODE_ERASE, 2, make_row(44, 3, 0), 1'b0, id);
    firmware.ring(3);
    firmware.wait_irq(3, 20000.0);
    fabric_cycles(1000);
    firmware.wait_settled(3, 10000.0);
    firmware.check_quiet(3);
    expect_halt(3, CODE_INVALID);

    // the halted channel counts doorbells up to the limit and fetches nothing
    fetches = memory.fetch_count[3];
    firmware.expect_reg(channel_register(3, CH_COUNTS), 32'hFFFF, 32'd3, "AVAIL");
    firmware.write_reg(channel_register(3, CH_DOORBELL), 32'h0000_FFFC);
    firmware.expect_reg(channel_register(3, CH_COUNTS), 32'hFFFF, 32'h0000_FFFF, "AVAIL at its limit");
    firmware.write_reg(channel_register(3, CH_DOORBELL), 32'h0001_0001);
    firmware.expect_reg(channel_register(3, CH_COUNTS), 32'hFFFF, 32'h0000_FFFF, "AVAIL after a doorbell past the limit");
    fabric_cycles(500);
    if (memory.fetch_count[3] != fetches) fail("a halted channel fetched a descriptor");
    firmware.clear_interrupts(3);

    // restart, then two more invalid opcodes on their own lists
    firmware.start_channel(3, 2'b10, 1'b0);
    firmware.expect_reg(channel_register(3, CH_STATUS), 32'h3, 32'h1, "STATUS after the restart");
    sb.add(3, 4, 3, make_row(44, 4, 0), 1'b0, id);
    firmware.ring(3);
    firmware.wait_settled(3, 10000.0);
    fabric_cycles(500);
    firmware.check_quiet(3);
    firmware.clear_interrupts(3);
    firmware.start_channel(3, 2'b00, 1'b0);
    sb.add(3, 15, 0, make_row(44, 5, 0), 1'b1, id);
    firmware.ring(3);
    firmware.wait_settled(3, 10000.0);
    fabric_cycles(500);
    firmware.check_quiet(3);
    firmware.clear_interrupts(3);
    firmware.start_channel(3, 2'b00, 1'b0);
    sb.add(3, OPCODE_ERASE, 1, make_row(44, 6, 0), 1'b0, id);
    firmware.ring(3);
    firmware.wait_settled(3, 10000.0);
    firmware.check_quiet(3);

    // an invalid opcode decoded while the erase before it is still on the NAND bus waits for that erase's record,
    // then gets its CODE 7 record and halts the channel
    firmware.start_channel(3, 2'b10, 1'b0);
    set_phy(3, 1'b0, 1'b0, 0, 2000);
    sb.add(3, OPCODE_ERASE, 2, make_row(44, 7, 0), 1'b0, id);
    sb.add(3, 9, 1, make_row(44, 8, 0), 1'b0, id);
    sb.add(3, OPCODE_ERASE, 3, make_row(44, 9, 0), 1'b0, id);
    fetches = memory.fetch_count[3];
    firmware.ring(3);
    for (int cycle = 0; memory.fetch_count[3] < fetches + 2; cycle++) begin
      if (cycle == 5000) fail("the invalid opcode behind the erase was not fetched");
      fabric_cycles(1);
    end
    fabric_cycles(200);
    if (phy_pending(3) == 0) fail("the erase left the NAND bus before the invalid opcode behind it was decoded");
    firmware.wait_irq(3, 30000.0);
    fabric_cycles(1000);
    firmware.wait_settled(3, 10000.0);
    firmware.check_quiet(3);
    expect_halt(3, CODE_INVALID);
    firmware.clear_interrupts(3);
    set_phy(3, 1'b0, 1'b0, 0, 0);
  endtask

  task automatic test_directed();
    directed_registers();
    directed_erase();
    directed_pages();
    directed_invalid();
  endtask

  // ERRORS
  task automatic errors_channel(input int channel);
    int id;
    case (channel)
      0, 1: begin
        firmware.start_channel(channel, 2'b10, 1'b0);
        sb.add(channel, OPCODE_READ, 1, make_row(48 + channel, 1, 0), 1'b0, id);
        if (channel == 0) sb.inject_corrupt(id, 3);
        else begin
          sb.inject_uncorrectable(id, 5);
          sb.inject_corrupt(id, 6);
        end
        firmware.ring(channel);
        firmware.wait_irq(channel, 30000.0);
        firmware.wait_settled(channel, 30000.0);
        firmware.check_quiet(channel);
        expect_halt(channel, channel == 0 ? CODE_CRC : CODE_UNCORR);
        firmware.clear_interrupts(channel);

        firmware.start_channel(channel, 2'b10, 1'b0);
        sb.add(channel, OPCODE_READ, 2, make_row(48 + channel, 2, 0), 1'b0, id);
        sb.inject_write_error(id, channel == 0 ? 2'b10 : 2'b11, 5000);
        firmware.ring(channel);
        firmware.wait_irq(channel, 30000.0);
        firmware.wait_settled(channel, 30000.0);
        firmware.check_quiet(channel);
        expect_halt(channel, CODE_WRITE_ERR);
        firmware.clear_interrupts(channel);
        if (channel == 0) errors_fetch(channel, 0, 2'b10);
        if (channel == 1) errors_programs(channel);
      end
      2: begin
        firmware.start_channel(channel, 2'b10, 1'b0);
        sb.add(channel, OPCODE_PROGRAM, 3, make_row(50, 1, 0), 1'b0, id);
        sb.expect_nand_fail(id);
        firmware.ring(channel);
        firmware.wait_settled(channel, 30000.0);
        firmware.check_quiet(channel);
        expect_halt(channel, CODE_NAND_FAIL);
        firmware.clear_interrupts(channel);

        firmware.start_channel(channel, 2'b10, 1'b0);
        sb.add(channel, OPCODE_PROGRAM, 0, make_row(50, 2, 0), 1'b0, id);
        sb.inject_read_error(id);
        firmware.ring(channel);
        firmware.wait_settled(channel, 30000.0);
        firmware.check_quiet(channel);
        expect_halt(channel, CODE_READ_ERR);
        firmware.clear_interrupts(channel);
        errors_fetch(channel, 1, 2'b11);
      end
      default: begin
        firmware.start_channel(channel, 2'b10, 1'b0);
        sb.add(channel, OPCODE_ERASE, 2, make_row(51, 1, 0), 1'b0, id);
        sb.expect_nand_fail(id);
        firmware.ring(channel);
        firmware.wait_settled(channel, 30000.0);
        firmware.check_quiet(channel);
        expect_halt(channel, CODE_NAND_FAIL);
        firmware.clear_interrupts(channel);
        errors_programs(channel);
      end
    endcase

    // the channel runs normally after its restart
    firmware.start_channel(channel, 2'b00, 1'b0);
    sb.add(channel, OPCODE_ERASE, 3, make_row(52, channel, 0), 1'b0, id);
    if (channel == 2) begin
      sb.add(channel, OPCODE_PROGRAM, 1, make_row(52, 9, 0), 1'b0, id);
      sb.add(channel, OPCODE_READ, 1, make_row(52, 9, 0), 1'b0, id);
    end
    firmware.ring(channel);
    firmware.wait_settled(channel, 40000.0);
    firmware.check_quiet(channel);
  endtask

  // Two programs whose host reads fail, the second reading its first codewords while the first waits out its array
  // time, so both errors wait for their records together. The restarted list does it once more.
  task automatic errors_programs(input int channel);
    int first;
    int second;
    set_phy(channel, 1'b0, 1'b0, 0, 600);
    for (int round = 0; round < 2; round++) begin
      firmware.start_channel(channel, 2'b10, 1'b0);
      sb.add(channel, OPCODE_PROGRAM, 1, make_row(53 + round, channel, 0), 1'b0, first);
      sb.inject_read_error(first);
      sb.add(channel, OPCODE_PROGRAM, 2, make_row(53 + round, channel + 4, 0), 1'b0, second);
      sb.inject_read_error(second);
      firmware.ring(channel);
      firmware.wait_record(second, 60000.0);
      firmware.wait_settled(channel, 30000.0);
      firmware.check_quiet(channel);
      expect_halt(channel, CODE_READ_ERR);
      firmware.clear_interrupts(channel);
    end
    set_phy(channel, 1'b0, 1'b0, 0, 0);
  endtask

  // A descriptor fetch answered with an error while a page read of the same list runs. The channel halts with CODE 5
  // and ERROR, the read still ends with its own record, and the failed descriptor and the one after it never run.
  task automatic errors_fetch(input int channel, input int half, input logic [1:0] resp);
    int running;
    int failing;
    int after;
    firmware.start_channel(channel, 2'b10, 1'b0);
    sb.add(channel, OPCODE_READ, 1, make_row(46, channel, 0), 1'b0, running);
    firmware.ring(channel);
    wait_data_words(channel, 300, 20000.0);

    sb.add(channel, OPCODE_ERASE, 2, make_row(46, channel + 4, 0), 1'b1, failing);
    sb.add(channel, OPCODE_ERASE, 3, make_row(46, channel + 8, 0), 1'b0, after);
    sb.inject_fetch_error(failing, half, resp);
    firmware.ring(channel);
    firmware.wait_irq(channel, 20000.0);
    if (sb.descs[running].records != 0) fail($sformatf("channel %0d: the read ended before the fetch error", channel));
    firmware.expect_reg(channel_register(channel, CH_STATUS), 32'hF3, 32'(CODE_READ_ERR << 4) | 32'h3,
                        $sformatf("channel %0d STATUS after a descriptor fetch error", channel));

    firmware.wait_record(running, 30000.0);
    firmware.wait_settled(channel, 30000.0);
    fabric_cycles(500);
    firmware.check_quiet(channel);
    firmware.expect_reg(channel_register(channel, CH_STATUS), 32'hF3, 32'(CODE_READ_ERR << 4) | 32'h3,
                        $sformatf("channel %0d STATUS after the running read's record", channel));
    firmware.expect_reg(channel_register(channel, CH_COUNTS), 32'hFFFF, 32'd3,
                        $sformatf("channel %0d AVAIL after a descriptor fetch error", channel));
    if (memory.descriptor_fetches(after) != 0)
      fail($sformatf("channel %0d fetched descriptor %h after a fetch error had halted it", channel,
                     sb.descs[after].addr));
    firmware.clear_interrupts(channel);
  endtask

  // Two page reads of one list under HOLD, each with a failed data write, both errors waiting for their records at
  // once. The memory holds the response of the first read's last burst until the second read's failed burst waits
  // behind it. Erases on channels 0 and 1 end meanwhile, so their records queue ahead of the first read's and the
  // first read's record is still waiting when the second error arrives.
  task automatic errors_pending_writes(input int channel);
    int first;
    int second;
    int erases [2];
    realtime start;
    firmware.start_channel(channel, 2'b10, 1'b1);
    sb.add(channel, OPCODE_READ, 0, make_row(47, channel, 1), 1'b0, first);
    sb.inject_write_error(first, 2'b10, 5000);
    sb.add(channel, OPCODE_READ, 1, make_row(47, channel + 4, 1), 1'b0, second);
    sb.inject_write_error(second, 2'b11, 0);
    memory.hold_b_at = sb.descs[first].host + 64'(PAGE_USER_BYTES - 1);
    memory.hold_b_armed = 1'b1;
    firmware.ring(channel);

    start = $realtime;
    while (!memory.hold_b || memory.queued_errors() == 0) begin
      if ($realtime - start > 40000.0) fail("the second read's failed write never queued behind the first read's");
      @(posedge fabric_clk);
    end
    for (int index = 0; index < 2; index++) begin
      firmware.start_channel(index, 2'b00, 1'b0);
      sb.add(index, OPCODE_ERASE, 2, make_row(47, index + 8, 0), 1'b0, erases[index]);
      firmware.ring(index);
    end
    start = $realtime;
    while (!sb.descs[erases[0]].executed || !sb.descs[erases[1]].executed) begin
      if ($realtime - start > 20000.0) fail("the erases did not end while the write responses were held");
      @(posedge fabric_clk);
    end
    fabric_cycles(100);
    memory.hold_b = 1'b0;

    firmware.wait_record(second, 40000.0);
    settle_all(20000.0);
    firmware.check_quiet(channel);
    firmware.check_quiet(0);
    firmware.check_quiet(1);
    expect_halt(channel, CODE_WRITE_ERR);
    if (sb.descs[first].first_code != CODE_WRITE_ERR || sb.descs[second].first_code != CODE_WRITE_ERR)
      fail($sformatf("reads with pending write errors ended with CODE %0d and %0d, not 4 and 4",
                     sb.descs[first].first_code, sb.descs[second].first_code));
    note($sformatf("second read's write error answered %0d clk_h cycles before the first read's record address",
                   int'((sb.descs[first].address_time - memory.error_response_time) / (2.0 * period_ns))));
    firmware.clear_interrupts(channel);
  endtask

  task automatic test_errors();
    fork
      errors_channel(0);
      errors_channel(1);
      errors_channel(2);
      errors_channel(3);
    join
    errors_pending_writes(3);
  endtask

  // DIVIDER ALIGNMENT
  task automatic divider_traffic(input int channel, input bit with_read);
    int id;
    firmware.start_channel(channel, 2'b00, 1'b0);
    sb.add(channel, OPCODE_ERASE, 0, make_row(56 + channel, 1, 0), 1'b0, id);
    sb.add(channel, OPCODE_ERASE, 1, make_row(56 + channel, 2, 0), 1'b0, id);
    if (with_read) sb.add(channel, OPCODE_READ, 2, make_row(56 + channel, 3, 0), 1'b0, id);
    firmware.ring(channel);
  endtask

  task automatic test_divider();
    // pulses while the dividers are aligned move no edge
    divider_traffic(0, 1'b1);
    divider_traffic(1, 1'b0);
    wait_data_words(0, 300, 20000.0);
    pulse_div_sync();
    wait_data_words(0, 1200, 20000.0);
    pulse_div_sync();
    settle_all(40000.0);
    quiet_all();

    // from each other starting phase one pulse aligns both dividers
    for (int offset = 1; offset < channel_count; offset++) begin
      edge_count_only = 1'b1;
      off_edge_fabric = 0;
      off_edge_phy = 0;
      shift_phase(offset);
      core_cycles(8);
      firmware.raw_read(REG_ID);
      for (int channel = 0; channel < channel_count; channel++) sb.expect_abort(channel, 1'b1);
      assert_resets(3'b111);
      core_cycles(40);
      for (int channel = 0; channel < channel_count; channel++) sb.close_channel(channel);
      if (off_edge_phy == 0) fail($sformatf("no PHY output moved off the bench's edges with the dividers %0d cycles apart",
                                            offset));
      if (offset % 2 == 1 && off_edge_fabric == 0)
        fail($sformatf("no clk_h output moved off the bench's edges with the dividers %0d cycles apart", offset));
      note($sformatf("dividers %0d cycles apart: %0d clk_h and %0d PHY output changes off the bench's edges", offset,
                     off_edge_fabric, off_edge_phy));
      pulse_div_sync();
      core_cycles(6);
      edge_count_only = 1'b0;
      repeat (128) @(negedge clk_core);
      for (int channel = 0; channel < channel_count; channel++) begin
        firmware.int_enable[channel] = 2'b00;
        set_phy_timing(channel, TIMING_RESET);
      end
      release_resets(3'b111, 1'b1);
      recover(3'b111);
      divider_traffic(offset, offset == 3);
      divider_traffic((offset + 1) % 4, 1'b0);
      settle_all(40000.0);
      quiet_all();
    end
    scan_clocks();
  endtask

  // SCAN MODE
  // The select is switched in the second half of a phase-3 cycle, where clk_core, both divided clocks and scan_clk
  // are low, so that no domain sees a stray edge.
  task automatic switch_scan_mode(input bit value);
    do @(negedge clk_core); while (phase != 2'd3);
    scan_mode = value;
  endtask

  // With scan_mode high and scan_en low the block runs as in functional use, every domain on scan_clk.
  task automatic scan_clocks();
    edge_check = 1'b0;
    switch_scan_mode(1'b1);
    scan_running = 1'b1;
    repeat (3) @(posedge scan_clk);
    #(scan_period_ns / 4.0);
    scan_check = 1'b1;
    firmware.expect_reg(REG_ID, '1, 32'h4A4E_4643, "ID in scan mode");
    for (int channel = 0; channel < channel_count; channel++) begin
      firmware.write_reg(channel_register(channel, CH_TIMING), 32'h0102_0304 + 32'(channel));
      firmware.expect_reg(channel_register(channel, CH_TIMING), '1, 32'h0102_0304 + 32'(channel),
                          "TIMING in scan mode");
      firmware.write_reg(channel_register(channel, CH_TIMING), TIMING_RESET);
    end
    repeat (4) @(posedge scan_clk);
    scan_check = 1'b0;
    scan_running = 1'b0;
    @(negedge scan_clk);
    switch_scan_mode(1'b0);
    core_cycles(8);
    edge_check = 1'b1;

    // the block works on its own clocks again
    divider_traffic(0, 1'b0);
    settle_all(40000.0);
    quiet_all();
  endtask

  // EACH RESET ALONE IN MID-TRAFFIC
  task automatic test_reset_alone();
    int id;
    int first [CHANNELS];
    int second [CHANNELS];
    int victim [CHANNELS];
    realtime reset_time;
    logic [2:0] masks [3];
    masks = '{3'b100, 3'b001, 3'b010};
    sweep_count = 3;
    for (int round = 0; round < sweep_count; round++) begin
      start_all(2'b10);
      for (int channel = 0; channel < channel_count; channel++) begin
        firmware.set_timing(channel, 32'h0305_0604);
        sb.add(channel, (channel + round) % 2 == 0 ? OPCODE_READ : OPCODE_PROGRAM,
                                           channel, make_row(60 + round, channel, 1), 1'b0, first[channel]);
        sb.add(channel, OPCODE_READ, (channel + 1) % 4, make_row(60 + round, channel + 4, 2), 1'b0, second[channel]);
      end
      ring_all();
      for (int channel = 0; channel < channel_count; channel++) wait_data_words(channel, 300, 20000.0);
      core_cycles($urandom_range(0, 40));

      reset_time = $realtime;

      // the first descriptor of each channel without a record is in flight
      for (int channel = 0; channel < channel_count; channel++) begin
        victim[channel] = sb.descs[first[channel]].records == 0 ? first[channel] : second[channel];
      end
      fork
        reset_pulse(masks[round], 128);
        begin
          logic [31:0] data;
          bit error;
          core_cycles(40);
          firmware.transfer(1'b0, REG_ID, 32'd0, data, error);
          if (error != masks[round][1]) fail($sformatf("AHB read answered %s during reset %b", error ? "ERROR" : "OKAY",
                                                       masks[round]));
        end
      join
      recover(masks[round]);

      if (masks[round][1]) begin
        for (int channel = 0; channel < channel_count; channel++) begin
          firmware.expect_reg(channel_register(channel, CH_TIMING), 32'hFFFF_FFFF, TIMING_RESET, "TIMING after rst_h_n");
          firmware.expect_reg(channel_register(channel, CH_CONTROL), 32'h3, 32'h0, "CONTROL after rst_h_n");
          firmware.expect_reg(channel_register(channel, CH_COUNTS), 32'hFFFF_FFFF, 32'h0, "COUNTS after rst_h_n");
          if (sb.descs[victim[channel]].records != 0) fail("a record for a descriptor in flight across rst_h_n");
        end
      end else begin
        for (int channel = 0; channel < channel_count; channel++) firmware.wait_record(victim[channel], 20000.0);
        fabric_cycles(1000);
        for (int channel = 0; channel < channel_count; channel++) begin
          firmware.expect_reg(channel_register(channel, CH_TIMING), 32'hFFFF_FFFF, 32'h0305_0604, "TIMING kept");
          if (sb.descs[victim[channel]].first_code != CODE_ABORT)
            fail($sformatf("channel %0d: descriptor %h in flight at %0.1f ns ended with CODE %0d at %0.1f ns, not 6",
                           channel, sb.descs[victim[channel]].addr, reset_time, sb.descs[victim[channel]].first_code,
                           sb.descs[victim[channel]].record_time));
          expect_halt(channel, CODE_ABORT);
          firmware.check_quiet(channel);
          firmware.clear_interrupts(channel);
        end
      end

      // nothing of the old lists runs again, and the channels work
      start_all(2'b00);
      for (int channel = 0; channel < channel_count; channel++) begin
        sb.add(channel, channel == round ? OPCODE_READ : OPCODE_ERASE, 3,
                               make_row(64 + round, channel, 0), 1'b0, id);
      end
      ring_all();
      settle_all(40000.0);
      quiet_all();
    end
  endtask

  // A RESET IN EACH CYCLE OF THE OPERATION CROSSING
  // The offset of the reset is swept over the cycles before an erase's first PHY word, which covers the
  // descriptor decode, the operation queue from clk_h to clk_q and the start of the cycle generator.
  task automatic crossing_episode(input logic [2:0] mask, input int offset, input int serial, output realtime latency);
    int id;
    realtime rung;
    realtime start_before;
    firmware.start_channel(1, 2'b00, 1'b0);
    sb.add(1, OPCODE_ERASE, serial % 4, make_row(72 + serial / 1000, serial % 1000, 0), 1'b0, id);
    start_before = phy1.op_start_time;
    do @(posedge fabric_clk); while (phase != 2'd0);
    firmware.ring(1);
    rung = $realtime;
    if (mask == 3'b000) begin
      firmware.wait_settled(1, 10000.0);
      latency = phy1.op_start_time - rung;
      if (phy1.op_start_time == start_before) fail("the calibration erase never reached the PHY");
      return;
    end
    while ($realtime < rung + real'(offset) * period_ns - 0.75 * period_ns) @(negedge clk_core);
    reset_pulse(mask, 128);
    recover(mask);
    if (!mask[1]) begin
      firmware.stop_channel(1);
      if (sb.descs[id].records == 0 && !sb.descs[id].closed && phy1.op_start_time != start_before &&
          sb.descs[id].executed == 1'b0)
        note($sformatf("erase of offset %0d started on the PHY and ended without a record", offset));
    end

    // the next descriptor runs exactly once
    firmware.start_channel(1, 2'b00, 1'b0);
    sb.add(1, OPCODE_ERASE, (serial + 1) % 4, make_row(80 + serial / 1000, serial % 1000, 0), 1'b0, id);
    firmware.ring(1);
    firmware.wait_settled(1, 20000.0);
    firmware.check_quiet(1);
  endtask

  task automatic test_reset_crossing();
    realtime latency;
    int cycles;
    int serial;
    int stride;
    logic [2:0] masks [3];
    masks = '{3'b010, 3'b001, 3'b100};
    stride = 1;
    void'($value$plusargs("stride=%d", stride));
    serial = 0;
    crossing_episode(3'b000, 0, serial++, latency);
    cycles = int'(latency / period_ns);
    note($sformatf("doorbell to first PHY word: %0d clk_core cycles", cycles));
    sweep_count = 3;
    for (int kind = 0; kind < sweep_count; kind++) begin
      for (int offset = cycles - 24; offset <= cycles + 2; offset += stride) begin
        realtime unused;
        crossing_episode(masks[kind], offset, serial++, unused);
      end
    end
  endtask

  // RESETS DURING DATA TRANSFERS
  task automatic data_episode(input logic [2:0] mask, input int trigger, input int delay, input int serial,
                              input bit verify_read);
    int id;
    int beats;
    firmware.start_channel(2, 2'b00, 1'b0);
    firmware.start_channel(3, 2'b00, 1'b0);
    sb.add(2, OPCODE_READ, serial % 4, make_row(96, serial, 1), 1'b0, id);
    sb.add(3, OPCODE_PROGRAM, serial % 4, make_row(97, serial, 1), 1'b0, id);
    ring_all();
    if (trigger == 0) begin
      // rst_h_n on a beat of a data write burst
      beats = memory.data_beats;
      while (memory.data_beats < beats + 40) @(posedge fabric_clk);
      repeat (delay) @(posedge fabric_clk);
    end else begin
      // rst_core_n or rst_q_n on a word of a decode codeword
      beats = codec.tx_beats;
      while (codec.tx_beats < beats + CW_WORDS + 96) @(posedge clk_core);
      repeat (delay) @(posedge clk_core);
    end
    reset_pulse(mask, 128);
    recover(mask);
    if (!mask[1]) begin
      firmware.stop_channel(2);
      firmware.stop_channel(3);
    end

    firmware.start_channel(2, 2'b00, 1'b0);
    firmware.start_channel(3, 2'b00, 1'b0);
    sb.add(2, verify_read ? OPCODE_READ : OPCODE_ERASE, (serial + 1) % 4, make_row(98, serial, 2), 1'b0, id);
    sb.add(3, OPCODE_ERASE, (serial + 2) % 4, make_row(99, serial, 2), 1'b0, id);
    ring_all();
    settle_all(40000.0);
    firmware.check_quiet(2);
    firmware.check_quiet(3);
  endtask

  // rst_h_n while the memory holds W back from the moment a record address of channel 2 is taken. Channel 3
  // streams page data at the time, so the record beat waits behind its data beats and must go out with WSTRB
  // zero.
  task automatic record_episode(input int serial);
    int id;
    firmware.start_channel(2, 2'b00, 1'b0);
    firmware.start_channel(3, 2'b00, 1'b0);
    sb.add(2, OPCODE_READ, serial % 4, make_row(100, serial, 1), 1'b0, id);
    sb.add(3, OPCODE_READ, serial % 4, make_row(101, serial, 1), 1'b0, id);
    firmware.ring(2);
    fabric_cycles(100);
    firmware.ring(3);
    memory.hold_w_on_record = 1'b1;
    while (!memory.hold_w) @(posedge fabric_clk);
    fork
      reset_pulse(3'b010, 128);
      begin
        repeat (16 + serial % 4) @(negedge clk_core);
        memory.hold_w = 1'b0;
      end
    join
    recover(3'b010);
    firmware.start_channel(2, 2'b00, 1'b0);
    sb.add(2, OPCODE_ERASE, (serial + 1) % 4, make_row(102, serial, 1), 1'b0, id);
    firmware.ring(2);
    firmware.wait_settled(2, 20000.0);
    firmware.check_quiet(2);
  endtask

  // rst_core_n or rst_q_n while the memory holds AW back in the middle of a page read's data writes, so that a
  // data burst address waits in the block behind the one on the port. The hold outlasts the 24 cycles in which the
  // port must show the reset, and the memory model then refuses any new data address.
  task automatic address_episode(input logic [2:0] mask, input int serial);
    int id;
    int beats;
    firmware.start_channel(2, 2'b00, 1'b0);
    sb.add(2, OPCODE_READ, serial % 4, make_row(103, serial, 1), 1'b0, id);
    firmware.ring(2);
    beats = memory.data_beats;
    while (memory.data_beats < beats + 40 + 16 * (serial % 4)) @(posedge fabric_clk);
    memory.hold_aw = 1'b1;
    fabric_cycles(4);
    fork
      reset_pulse(mask, 128);
      begin
        core_cycles(64);
        memory.hold_aw = 1'b0;
      end
    join
    recover(mask);
    firmware.stop_channel(2);

    firmware.start_channel(2, 2'b00, 1'b0);
    sb.add(2, OPCODE_ERASE, (serial + 1) % 4, make_row(103, serial, 2), 1'b0, id);
    firmware.ring(2);
    firmware.wait_settled(2, 20000.0);
    firmware.check_quiet(2);
  endtask

  task automatic test_reset_data();
    int serial;
    serial = 0;
    record_episode(serial++);
    address_episode(3'b001, serial++);
    address_episode(3'b100, serial++);
    sweep_count = 16;
    for (int beat = 0; beat < sweep_count; beat++) data_episode(3'b010, 0, beat, serial++, beat == sweep_count - 1);
    sweep_count = 6;
    for (int delay = 0; delay < sweep_count; delay++) data_episode(3'b001, 1, delay, serial++, delay == sweep_count - 1);
    for (int delay = 0; delay < sweep_count; delay++) data_episode(3'b100, 1, delay * 3, serial++,
                                                                   delay == sweep_count - 1);
    note($sformatf("%0d W beats were completed with WSTRB zero", memory.zero_strobe_beats));
    if (memory.zero_strobe_beats == 0) fail("no write burst was open across rst_h_n");
  endtask

  // RELEASE OF THE RESETS AND ALL THREE TOGETHER
  task automatic test_reset_release();
    bit answers [10];
    int first_okay;
    logic [31:0] value;
    logic [31:0] data;
    int id;

    // an AHB write whose address phase is in each clk_h cycle around the release of rst_h_n
    sweep_count = 6;
    for (int offset = -3; offset <= sweep_count; offset++) begin
      value = 32'h0A0B_0C00 | 32'(offset + 3);
      for (int channel = 0; channel < channel_count; channel++) sb.expect_abort(channel, 1'b1);
      do @(posedge fabric_clk); while (phase != 2'd0);
      @(negedge clk_core);
      rst_h_n = 1'b0;
      fork
        begin
          repeat (12) @(negedge clk_core);
          for (int channel = 0; channel < channel_count; channel++) sb.close_channel(channel);
          repeat (116) @(negedge clk_core);
          rst_h_n = 1'b1;
          last_release = $realtime;
        end
        begin
          bit error;
          logic [31:0] unused;
          repeat (63 + offset) @(posedge fabric_clk);
          firmware.transfer(1'b1, channel_register(1, CH_TIMING), value, unused, error);
          answers[offset + 3] = error;
        end
      join
      recover(3'b010);
      firmware.read_reg(channel_register(1, CH_TIMING), data);
      if (data != (answers[offset + 3] ? TIMING_RESET : value))
        fail($sformatf("TIMING reads %h after a write answered %s at offset %0d", data,
                       answers[offset + 3] ? "ERROR" : "OKAY", offset));
      firmware.write_reg(channel_register(1, CH_TIMING), TIMING_RESET);
    end
    first_okay = 99;
    for (int offset = 6; offset >= -3; offset--) begin
      if (!answers[offset + 3]) first_okay = offset;
      else break;
    end
    for (int offset = -3; offset < first_okay; offset++) begin
      if (!answers[offset + 3]) fail($sformatf("OKAY at offset %0d but ERROR after it", offset));
    end
    if (first_okay > 8) fail($sformatf("first OKAY at clk_h cycle %0d after the release of rst_h_n", first_okay));
    if (first_okay <= 0) fail("a write was answered OKAY while rst_h_n was low");
    note($sformatf("first AHB transfer answered OKAY at clk_h cycle %0d after the release of rst_h_n", first_okay));

    // all three resets together from a random point of the traffic, the fabric side reset with them
    sweep_count = 2;
    for (int round = 0; round < sweep_count; round++) begin
      start_all(2'b00);
      for (int channel = 0; channel < channel_count; channel++) begin
        sb.add(channel, (channel + round) % 2 == 0 ? OPCODE_READ : OPCODE_PROGRAM, channel,
                               make_row(104 + round, channel, 1), 1'b0, id);
        sb.add(channel, OPCODE_ERASE, (channel + 1) % 4, make_row(104 + round, channel + 4, 2), 1'b0, id);
      end
      ring_all();
      core_cycles($urandom_range(300, 3000));
      reset_pulse(3'b111, 128);
      recover(3'b111);
      for (int channel = 0; channel < channel_count; channel++) begin
        firmware.expect_reg(channel_register(channel, CH_CONTROL), 32'h3, 32'h0, "CONTROL after all resets");
      end
      start_all(2'b00);
      for (int channel = 0; channel < channel_count; channel++) begin
        sb.add(channel, channel == round ? OPCODE_READ : OPCODE_ERASE, 2, make_row(106 + round,
                                                                                                   channel, 0), 1'b0, id);
      end
      ring_all();
      settle_all(40000.0);
      quiet_all();
    end
  endtask

  // ORDERING AND THE DESCRIPTOR PROTOCOL
  task automatic ordering_protocol();
    int id;
    int fetches;
    firmware.start_channel(1, 2'b00, 1'b0);
    fetches = memory.fetch_count[1];
    sb.add(1, OPCODE_ERASE, 0, make_row(112, 1, 0), 1'b0, id);
    firmware.ring(1);
    while (memory.fetch_count[1] == fetches) @(posedge fabric_clk);

    // doorbell while the fetch of the last descriptor is in flight, so its NEXT is stale
    sb.add(1, OPCODE_ERASE, 1, make_row(112, 2, 0), 1'b0, id);
    firmware.ring(1);
    if (memory.reads.size() == 0) fail("the descriptor fetch was no longer in flight at the doorbell");
    firmware.wait_settled(1, 20000.0);
    if (memory.fetch_count[1] - fetches < 3) fail("the first 16 bytes of the descriptor were not fetched again");

    // a descriptor linked in memory but not yet announced is not fetched
    sb.add(1, OPCODE_ERASE, 2, make_row(112, 3, 0), 1'b0, id);
    firmware.ring(1);
    sb.add(1, OPCODE_ERASE, 3, make_row(112, 4, 0), 1'b0, id);
    sb.prelink(1);
    firmware.wait_settled(1, 20000.0);
    fabric_cycles(1000);
    firmware.ring(1);
    firmware.wait_settled(1, 20000.0);

    // two doorbells add
    sb.add(1, OPCODE_ERASE, 0, make_row(112, 5, 0), 1'b0, id);
    sb.add(1, OPCODE_ERASE, 1, make_row(112, 6, 0), 1'b0, id);
    void'(sb.hand_over(1));
    firmware.write_reg(channel_register(1, CH_DOORBELL), 32'd1);
    firmware.write_reg(channel_register(1, CH_DOORBELL), 32'd1);
    firmware.wait_settled(1, 20000.0);
    firmware.check_quiet(1);
  endtask

  task automatic test_ordering();
    int ids [3];
    int id;
    memory.interleave = 1'b1;
    memory.stall_percent = 10;
    codec.tx_stall_percent = 30;
    codec.rx_stall_percent = 30;

    // reads on two channels whose buffers fill in the opposite order of their operations
    set_phy(2, 1'b0, 1'b0, 0, 600);
    firmware.start_channel(2, 2'b00, 1'b0);
    firmware.start_channel(3, 2'b00, 1'b0);
    sb.add(2, OPCODE_READ, 1, make_row(113, 1, 0), 1'b0, id);
    sb.add(3, OPCODE_READ, 2, make_row(113, 2, 0), 1'b0, id);
    firmware.ring(2);
    fabric_cycles(20);
    firmware.ring(3);

    // alternating read and program on one channel, with the codec stalling at random
    firmware.start_channel(0, 2'b00, 1'b0);
    sb.add(0, OPCODE_READ, 0, make_row(114, 1, 0), 1'b0, ids[0]);
    sb.add(0, OPCODE_PROGRAM, 1, make_row(114, 2, 0), 1'b0, ids[1]);
    sb.add(0, OPCODE_READ, 2, make_row(114, 3, 0), 1'b0, ids[2]);
    firmware.ring(0);

    fork
      for (int index = 0; index < channel_count - 1; index++) firmware.wait_record(ids[index], 40000.0);
      begin
        firmware.wait_settled(2, 60000.0);
        firmware.wait_settled(3, 60000.0);
        if (sb.descs[id].records == 0) fail("channel 3's read did not complete");
      end
      ordering_protocol();
    join
    settle_all(40000.0);
    quiet_all();
  endtask

  // RANDOM STALLS EVERYWHERE
  task automatic test_stress();
    int id;
    memory.interleave = 1'b1;
    memory.stall_percent = 30;
    memory.latency_cycles = $urandom_range(10, 120);
    codec.tx_stall_percent = 25;
    codec.rx_stall_percent = 25;
    codec.latency = $urandom_range(1, 200);
    codec.capacity = 300;
    for (int channel = 0; channel < channel_count; channel++) set_phy(channel, 1'b0, 1'b0, 20, $urandom_range(0, 50));
    start_all(2'b01);
    for (int channel = 0; channel < channel_count; channel++) begin
      sb.add(channel, channel % 2 == 0 ? OPCODE_PROGRAM : OPCODE_READ, 0, make_row(120, channel, 0),
                             1'b0, id);
      sb.add(channel, OPCODE_ERASE, 1, make_row(121, channel, 0), 1'b0, id);
      sb.add(channel, channel % 2 == 0 ? OPCODE_READ : OPCODE_PROGRAM, 0, make_row(120, channel, 0),
                             1'b1, id);
    end
    ring_all();
    settle_all(150000.0);
    quiet_all();

    // one more descriptor on every list, so each channel fetches the NEXT of its last descriptor again
    for (int channel = 0; channel < channel_count; channel++) begin
      sb.add(channel, OPCODE_ERASE, 2, make_row(122, channel, 0), 1'b0, id);
    end
    ring_all();
    settle_all(60000.0);
    quiet_all();
  endtask

  // MODEL SETTINGS FOR A TEST THAT FOLLOWS ANOTHER
  task automatic default_models();
    memory.latency_cycles = int'(host_latency_ns / (2.0 * period_ns) + 0.5);
    memory.read_latency = -1;
    memory.read_spread = 0;
    memory.write_latency = -1;
    memory.reorder = 1'b1;
    memory.interleave = 1'b0;
    memory.stall_percent = 0;
    memory.hold_w = 1'b0;
    memory.hold_aw = 1'b0;
    memory.hold_b = 1'b0;
    codec.latency = 16;
    codec.tx_stall_percent = 0;
    codec.rx_stall_percent = 0;
    codec.always_ready = 1'b0;
    codec.capacity = 1024;
    codec.measure_run = 1'b0;
    for (int channel = 0; channel < channel_count; channel++) begin
      set_phy(channel, 1'b0, 1'b0, 0, 0);
      firmware.set_timing(channel, TIMING_RESET);
    end
  endtask

  task automatic wait_answered(input real limit_ns);
    realtime start;
    start = $realtime;
    while (memory.outstanding() != 0) begin
      if ($realtime - start > limit_ns) fail($sformatf("%0d AXI transfers still open %0.0f ns after the reset",
                                                       memory.outstanding(), limit_ns));
      @(posedge fabric_clk);
    end
  endtask

  task automatic restart_erase(input int channel, input int serial);
    int id;
    firmware.start_channel(channel, 2'b00, 1'b0);
    sb.add(channel, OPCODE_ERASE, 3, make_row(150, serial, channel), 1'b0, id);
    firmware.ring(channel);
    firmware.wait_settled(channel, 20000.0);
    firmware.check_quiet(channel);
  endtask

  // OPEN HOST READS AT A RESET
  // Host memory answers within 1 to 4 clk_h cycles, so the read-ahead of a page program turns into single-beat
  // reads, 61 of them open at the port once the stream has settled. The reset is asserted then.
  task automatic reads_episode(input logic [2:0] mask, input int channels, input int delay, input int serial);
    int id;
    realtime start;
    memory.read_latency = 1;
    memory.read_spread = 3;
    for (int channel = 0; channel < channels; channel++) begin
      firmware.start_channel(channel, 2'b00, 1'b0);
      sb.add(channel, OPCODE_PROGRAM, channel, make_row(124, serial, channel), 1'b0, id);
    end
    ring_all();
    start = $realtime;
    while (memory.open_reads(3'd0) < 61) begin
      if ($realtime - start > 3000.0) fail("the page programs never had 61 host reads open");
      @(posedge clk_core);
    end
    core_cycles(delay);
    note($sformatf("%0d host reads of ID 0 open at reset %b", memory.open_reads(3'd0), mask));
    reset_pulse(mask, 200);
    recover(mask);
    memory.read_latency = -1;
    memory.read_spread = 0;

    // every read open at the reset is answered and its beats taken
    start = $realtime;
    while (memory.open_reads(3'd0) != 0) begin
      if ($realtime - start > 2000.0)
        fail($sformatf("%0d host reads of ID 0 still open 2,000 ns after the release (rvalid %0d, rready %0d)",
                       memory.open_reads(3'd0), m_axi_rvalid, m_axi_rready));
      @(posedge clk_core);
    end
    for (int channel = 0; channel < channels; channel++) restart_erase(channel, serial);
  endtask

  task automatic test_reset_reads();
    default_models();
    sweep_count = 2;
    for (int delay = 0; delay < sweep_count; delay++) reads_episode(3'b100, 1, delay, delay);
    for (int delay = 0; delay < sweep_count; delay++) reads_episode(3'b001, channel_count, delay, delay + 2);
  endtask

  // ACTIVE AFTER THE CODE 6 RECORDS
  // The memory holds the write responses of the first two records of channel 3, so its last record is selected
  // right after they are given. The reset starts in a phase-0 cycle, and the sweep moves that point over the last
  // clk_h cycles of the abort.
  task automatic active_episode(input logic [2:0] mask, input int offset, input int serial);
    int ids [4];
    logic [31:0] status;
    realtime start;
    memory.read_latency = 8;
    firmware.start_channel(3, 2'b00, 1'b0);
    sb.add(3, OPCODE_READ, 0, make_row(126, serial, 1), 1'b0, ids[0]);
    sb.add(3, OPCODE_READ, 1, make_row(126, serial, 2), 1'b0, ids[1]);
    sb.add(3, OPCODE_ERASE, 2, make_row(126, serial, 0), 1'b0, ids[2]);
    sb.add(3, OPCODE_READ, 3, make_row(126, serial, 3), 1'b0, ids[3]);
    firmware.ring(3);
    start = $realtime;
    while (memory.descriptor_fetches(ids[3]) < 2 || memory.open_reads(3'd7) != 0) begin
      if ($realtime - start > 5000.0) fail("the four descriptors of channel 3 were not fetched");
      @(posedge fabric_clk);
    end
    fabric_cycles(40);
    do @(posedge fabric_clk); while (phase != 2'd0);
    memory.hold_b = 1'b1;
    fork
      reset_pulse(mask, 200);
      begin
        core_cycles(200 + offset);
        memory.hold_b = 1'b0;
      end
    join
    recover(mask);
    memory.read_latency = -1;
    for (int index = 0; index < 4; index++) firmware.wait_record(ids[index], 5000.0);
    wait_answered(2000.0);

    // ENABLE cleared with every record answered
    firmware.write_reg(channel_register(3, CH_CONTROL), 32'd0);
    for (int attempt = 0; attempt < 40; attempt++) begin
      firmware.read_reg(channel_register(3, CH_STATUS), status);
      if (!status[0]) break;
      fabric_cycles(8);
    end
    if (status[0])
      fail($sformatf("channel 3 STATUS %h: ACTIVE stays 1 with ENABLE clear, %s", status,
                     "every record answered and no transfer open"));
    restart_erase(3, serial);
  endtask

  task automatic test_reset_active();
    default_models();
    sweep_count = -3;
    for (int offset = -6; offset <= sweep_count; offset++) active_episode(3'b001, offset, offset + 10);
    sweep_count = 7;
    for (int offset = 4; offset <= sweep_count; offset++) active_episode(3'b100, offset, offset + 20);
  endtask

  // PAGE READ WRITES ACROSS A RESET
  // The fabric holds wready low from the codec's last beat of the page, so the record address is taken while the
  // last data burst, of 3 beats, still waits in the block. The reset follows the record address.
  task automatic writes_held(input logic [2:0] mask, input int delay, input int release_at, input int serial);
    int id;
    int erase;
    logic [63:0] key;
    realtime start;
    firmware.start_channel(0, 2'b00, 1'b0);
    sb.host_offset = 40;
    sb.add(0, OPCODE_READ, 0, make_row(132, serial, 1), 1'b0, id);
    sb.host_offset = -1;
    sb.add(0, OPCODE_ERASE, 1, make_row(132, serial, 0), 1'b0, erase);
    firmware.ring(0);
    key = sb.user_word(sb.descs[id].page, CODEWORDS - 1, 0);
    start = $realtime;
    while (!codec.decode_done.exists(key)) begin
      if ($realtime - start > 20000.0) fail("the codec never returned the last codeword of the page read");
      @(posedge clk_core);
    end
    memory.hold_w = 1'b1;
    start = $realtime;
    while (sb.descs[id].address_time == 0.0) begin
      if ($realtime - start > 2000.0) fail("the record address of the page read was not issued while wready was low");
      @(posedge clk_core);
    end
    core_cycles(delay);
    fork
      reset_pulse(mask, 200);
      begin
        core_cycles(release_at);
        memory.hold_w = 1'b0;
      end
    join
    recover(mask);
    firmware.wait_record(id, 5000.0);
    firmware.wait_record(erase, 5000.0);
    note($sformatf("page read held across reset %b: record CODE %0d with %0d of 14,336 bytes written", mask,
                   sb.descs[id].first_code, memory.bytes_written(id)));
    wait_answered(5000.0);
    restart_erase(0, serial);
  endtask

  // Page reads on every channel, with rst_q_n asserted shortly after the codec's last beat of channel 0, so that
  // the record address of that page comes while the reset is in effect.
  task automatic writes_late_record(input int delay, input int serial);
    int ids [CHANNELS];
    logic [63:0] key;
    realtime start;
    for (int channel = 0; channel < channel_count; channel++) begin
      firmware.start_channel(channel, 2'b00, 1'b0);
      sb.add(channel, OPCODE_READ, channel, make_row(133, serial, channel), 1'b0, ids[channel]);
    end
    ring_all();
    key = sb.user_word(sb.descs[ids[0]].page, CODEWORDS - 1, 0);
    start = $realtime;
    while (!codec.decode_done.exists(key)) begin
      if ($realtime - start > 30000.0) fail("the codec never returned the last codeword of channel 0");
      @(posedge clk_core);
    end
    core_cycles(delay);
    reset_pulse(3'b100, 200);
    recover(3'b100);
    for (int channel = 0; channel < channel_count; channel++) firmware.wait_record(ids[channel], 5000.0);
    note($sformatf("page read of channel 0: record address %0.0f ns after the codec's last beat, CODE %0d",
                   sb.descs[ids[0]].address_time - codec.decode_done[key], sb.descs[ids[0]].first_code));
    wait_answered(5000.0);
    for (int channel = 0; channel < channel_count; channel++) restart_erase(channel, serial);
  endtask

  // A page read whose last data write fails, every write answered 150 clk_h after its last beat, with an erase and
  // a page read behind it. The reset comes just after its first record, so the failed response arrives inside it.
  task automatic writes_lost_error(input logic [2:0] mask, input int serial);
    int first;
    int erase;
    int second;
    realtime start;
    memory.write_latency = 150;
    firmware.start_channel(1, 2'b00, 1'b0);
    sb.add(1, OPCODE_READ, 0, make_row(134, serial, 1), 1'b0, first);
    sb.inject_write_error(first, 2'b11, PAGE_USER_BYTES - 1);
    sb.add(1, OPCODE_ERASE, 1, make_row(134, serial, 0), 1'b0, erase);
    sb.add(1, OPCODE_READ, 2, make_row(134, serial, 2), 1'b0, second);
    firmware.ring(1);
    firmware.wait_record(first, 20000.0);
    core_cycles(6);
    reset_pulse(mask, 200);
    recover(mask);
    start = $realtime;
    while (memory.write_errors(first) == 0) begin
      if ($realtime - start > 3000.0) fail("the failed data write of the page read was never answered");
      @(posedge fabric_clk);
    end
    start = $realtime;
    while (sb.descs[first].records < 2) begin
      if ($realtime - start > 2000.0)
        fail($sformatf("no second record (CODE 4) of page read %h within 2,000 ns of its DECERR response",
                       sb.descs[first].addr));
      @(posedge fabric_clk);
    end
    wait_answered(5000.0);
    memory.write_latency = -1;
    restart_erase(1, serial);
  endtask

  // A page read whose data writes are answered 150 clk_h late, with three erases behind it. The reset comes while
  // its writes wait for their responses.
  task automatic writes_early_records(input logic [2:0] mask, input int serial);
    int ids [4];
    realtime start;
    memory.write_latency = 150;
    firmware.start_channel(2, 2'b00, 1'b0);
    sb.add(2, OPCODE_READ, 0, make_row(136, serial, 1), 1'b0, ids[0]);
    for (int index = 1; index < 4; index++) begin
      sb.add(2, OPCODE_ERASE, index, make_row(136, serial, 8 * index), 1'b0, ids[index]);
    end
    firmware.ring(2);
    start = $realtime;
    while (memory.writes_unanswered(ids[0]) < 4) begin
      if ($realtime - start > 20000.0) fail("the page read never had data writes waiting for their responses");
      @(posedge fabric_clk);
    end
    reset_pulse(mask, 200);
    recover(mask);
    for (int index = 0; index < 4; index++) firmware.wait_record(ids[index], 5000.0);
    wait_answered(5000.0);
    memory.write_latency = -1;
    restart_erase(2, serial);
  endtask

  // A page read under HOLD on channel 3, its data writes answered 150 clk_h late, with the reset right after the
  // address of its last burst. Those writes are still open when the abort ends. The page read after the restart is
  // under HOLD too, so its record must wait for its own responses.
  task automatic writes_open_after(input logic [2:0] mask, input int serial);
    int first;
    int second;
    realtime start;
    memory.write_latency = 150;
    firmware.start_channel(3, 2'b00, 1'b1);
    sb.host_offset = 0;
    sb.add(3, OPCODE_READ, 0, make_row(142, serial, 1), 1'b0, first);
    sb.host_offset = -1;
    firmware.ring(3);
    start = $realtime;
    while (memory.data_bursts(first) < PAGE_USER_BYTES / 256) begin
      if ($realtime - start > 20000.0) fail("the page read never issued the address of its last data burst");
      @(posedge fabric_clk);
    end
    reset_pulse(mask, 200);
    recover(mask);
    if (memory.writes_unanswered(first) == 0) fail("no data write of the page read was open after the reset");
    firmware.wait_record(first, 5000.0);
    wait_answered(5000.0);
    memory.write_latency = -1;

    firmware.start_channel(3, 2'b00, 1'b1);
    sb.add(3, OPCODE_READ, 1, make_row(142, serial, 2), 1'b0, second);
    firmware.ring(3);
    firmware.wait_record(second, 20000.0);
    firmware.wait_settled(3, 2000.0);
    firmware.check_quiet(3);
  endtask

  // The fabric holds awready low from the start of codeword 1 of a page read, so that the first data burst address
  // of the codeword waits on the port and the second in the block. The hold ends once the port must show the
  // reset, and from then on no data burst address may start.
  task automatic writes_queued_address(input logic [2:0] mask, input int serial);
    int id;
    realtime start;
    firmware.start_channel(3, 2'b00, 1'b0);
    sb.host_offset = 0;
    sb.add(3, OPCODE_READ, 2, make_row(143, serial, 1), 1'b0, id);
    sb.host_offset = -1;
    firmware.ring(3);
    start = $realtime;
    while (memory.data_bursts(id) < CW_USER_BYTES / 256) begin
      if ($realtime - start > 20000.0) fail("the page read never issued the data bursts of codeword 0");
      @(posedge fabric_clk);
    end
    memory.hold_aw = 1'b1;
    start = $realtime;
    while (!m_axi_awvalid) begin
      if ($realtime - start > 2000.0) fail("no data burst address of codeword 1 came while awready was low");
      @(posedge fabric_clk);
    end
    fabric_cycles(4);
    fork
      reset_pulse(mask, 128);
      begin
        core_cycles(40);
        memory.hold_aw = 1'b0;
      end
    join
    recover(mask);
    firmware.wait_record(id, 5000.0);
    wait_answered(2000.0);
    restart_erase(3, serial);
  endtask

  task automatic test_reset_writes();
    default_models();
    sb.reset_rules = 1'b1;
    writes_held(3'b001, 0, 20, 0);
    writes_held(3'b100, 4, 30, 1);
    writes_late_record(14, 2);
    writes_lost_error(3'b001, 3);
    writes_early_records(3'b001, 4);
    writes_open_after(3'b100, 5);
    writes_queued_address(3'b001, 6);
    sb.reset_rules = 1'b0;
  endtask

  // NAND OPERATIONS AFTER A RESET
  // The die of chip enable 1 on channel 1 stays busy for 1,000 clk_q cycles after the confirm of the interrupted
  // operation. The next operation, after the restart, goes to the same chip enable and must wait for rb_n.
  task automatic busy_episode(input logic [2:0] mask, input int interrupted, input int delay, input int serial);
    int id;
    realtime start;
    firmware.start_channel(1, 2'b00, 1'b0);
    set_phy(1, 1'b0, 1'b0, 0, 1000);
    phy1.check_busy = 1'b1;
    sb.add(1, interrupted, 1, make_row(138, serial, 1), 1'b0, id);
    firmware.ring(1);
    start = $realtime;
    while (phy1.busy_end[1] <= phy1.cycle) begin
      if ($realtime - start > 20000.0) fail("the operation on chip enable 1 never reached its confirm");
      @(posedge phy_clk);
    end
    set_phy(1, 1'b0, 1'b0, 0, 0);
    core_cycles(delay);
    reset_pulse(mask, 200);
    recover(mask);
    firmware.start_channel(1, 2'b00, 1'b0);
    sb.add(1, OPCODE_ERASE, 1, make_row(139, serial, 0), 1'b0, id);
    firmware.ring(1);
    firmware.wait_settled(1, 20000.0);
    firmware.check_quiet(1);
    phy1.check_busy = 1'b0;
  endtask

  task automatic test_reset_busy();
    default_models();
    busy_episode(3'b001, OPCODE_PROGRAM, 100, 0);
    busy_episode(3'b100, OPCODE_ERASE, 0, 1);
    busy_episode(3'b010, OPCODE_READ, 40, 2);
  endtask

  // READ RECORD BOUND
  // One page read alone, its data writes answered late and awready and wready always high.
  task automatic bound_alone(input int latency, input int serial);
    int id;
    memory.write_latency = latency;
    firmware.start_channel(0, 2'b00, 1'b0);
    sb.add(0, OPCODE_READ, 0, make_row(140, serial, 1), 1'b0, id);
    sb.descs[id].bound = 1'b1;
    firmware.ring(0);
    firmware.wait_record(id, 20000.0);
    wait_answered(2000.0);
    firmware.wait_settled(0, 1000.0);
    firmware.check_quiet(0);
    memory.write_latency = -1;
  endtask

  // Page reads on channels 0 and 1 at 256-byte alignment, every write answered 4 clk_h after its last beat, the
  // second read started a set time after the first, so that one record is due while the other channel streams its
  // page data.
  task automatic bound_pair(input int delay, input int serial);
    int ids [2];
    memory.write_latency = 4;
    sb.host_offset = 0;
    for (int channel = 0; channel < 2; channel++) begin
      firmware.start_channel(channel, 2'b00, 1'b0);
      sb.add(channel, OPCODE_READ, channel, make_row(141, serial, channel), 1'b0, ids[channel]);
      sb.descs[ids[channel]].bound_free = 1'b1;
    end
    sb.host_offset = -1;
    firmware.ring(0);
    core_cycles(delay);
    firmware.ring(1);
    for (int channel = 0; channel < 2; channel++) firmware.wait_record(ids[channel], 20000.0);
    wait_answered(2000.0);
    for (int channel = 0; channel < 2; channel++) begin
      firmware.wait_settled(channel, 1000.0);
      firmware.check_quiet(channel);
    end
    memory.write_latency = -1;
  endtask

  task automatic test_read_bound();
    int first;
    default_models();
    first = sb.bound_checked;
    bound_alone(140, 0);
    bound_alone(260, 1);
    if (sb.bound_checked != first + 2) fail("the record bound of the page reads alone was not measured");
    bound_pair(240, 2);
    if (sb.bound_checked == first + 2) fail("no record of the two channels was issued with the write address channel free");
    note($sformatf("read record bound: %0d records measured, worst %0d clk_h cycles in the run", sb.bound_checked - first,
                   sb.bound_worst));
  endtask

  // TWO DATA WRITE ERRORS WAITING ON CHANNEL 3
  // Two page reads under HOLD, each with a failed data write. The memory holds the response of the first read's last
  // burst until the second read's failed burst waits behind it, then holds W while the records of erases on channels
  // 0 and 1 fill the completion writer. The second error is answered while the first read's error still waits for
  // its record, and each read must end with CODE 4 in its own record.
  task automatic test_write_errors();
    int first;
    int second;
    int erases [2];
    realtime start;
    realtime released;
    default_models();
    firmware.start_channel(3, 2'b10, 1'b1);
    sb.add(3, OPCODE_READ, 0, make_row(144, 0, 1), 1'b0, first);
    sb.inject_write_error(first, 2'b10, 5000);
    sb.add(3, OPCODE_READ, 1, make_row(144, 1, 1), 1'b0, second);
    sb.inject_write_error(second, 2'b11, 0);
    memory.hold_b_at = sb.descs[first].host + 64'(PAGE_USER_BYTES - 1);
    memory.hold_b_armed = 1'b1;
    firmware.ring(3);
    start = $realtime;
    while (!memory.hold_b || memory.queued_errors() == 0) begin
      if ($realtime - start > 40000.0) fail("the second read's failed write never queued behind the first read's");
      @(posedge fabric_clk);
    end

    // erase records wait with their beats while W is held
    memory.hold_w = 1'b1;
    for (int index = 0; index < 2; index++) begin
      firmware.start_channel(index, 2'b00, 1'b0);
      sb.add(index, OPCODE_ERASE, 2, make_row(144, index + 8, 0), 1'b0, erases[index]);
      firmware.ring(index);
    end
    start = $realtime;
    while (sb.descs[erases[0]].address_time == 0.0 || sb.descs[erases[1]].address_time == 0.0) begin
      if ($realtime - start > 20000.0) fail("the erase records were not issued while W was held");
      @(posedge fabric_clk);
    end

    // both errors answered before the first read's record can be selected
    released = $realtime;
    memory.hold_b = 1'b0;
    while (memory.error_response_time <= released) begin
      if ($realtime - released > 2000.0) fail("the second read's failed write was not answered");
      @(posedge fabric_clk);
    end
    fabric_cycles(8);
    if (sb.descs[first].address_time != 0.0) fail("the first read's record address came while W was held");
    memory.hold_w = 1'b0;

    firmware.wait_record(second, 40000.0);
    settle_all(20000.0);
    firmware.check_quiet(0);
    firmware.check_quiet(1);
    firmware.check_quiet(3);
    expect_halt(3, CODE_WRITE_ERR);
    if (sb.descs[first].first_code != CODE_WRITE_ERR || sb.descs[second].first_code != CODE_WRITE_ERR)
      fail($sformatf("reads with pending write errors ended with CODE %0d and %0d, not 4 and 4",
                     sb.descs[first].first_code, sb.descs[second].first_code));
    firmware.clear_interrupts(3);
  endtask

  // RUN
  string test_name = "workload";
  real host_latency_ns = 100.0;

  task automatic self_test();
    logic [31:0] crc;
    string text;
    text = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < text.len(); index++) crc = crc32_byte(crc, text[index]);
    if (~crc != 32'hCBF4_3926) fail("the bench's own CRC-32 fails its check value");
  endtask

  task automatic finish_test();
    settle_all(50000.0);
    fabric_cycles(300);
    if (memory.outstanding() != 0) fail($sformatf("%0d AXI transfers open at the end", memory.outstanding()));
    if (codec.held() != 0) fail($sformatf("the codec still holds %0d words at the end", codec.held()));
    for (int channel = 0; channel < channel_count; channel++) begin
      if (phy_pending(channel) != 0) fail($sformatf("PHY %0d is inside an operation at the end", channel));
    end
    sb.final_check();
    note($sformatf("%0d descriptors, %0d AXI reads, %0d AXI writes, %0d AHB transfers", sb.descs.size(),
                   memory.read_bursts, memory.write_bursts, firmware.transfers));
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "lane_rate": test_lane_rate();
      "paced": test_paced();
      "worst_start": test_worst_start(1'b0);
      "worst_start_paced": test_worst_start(1'b1);
      "directed": test_directed();
      "errors": test_errors();
      "divider": test_divider();
      "reset_alone": test_reset_alone();
      "reset_crossing": test_reset_crossing();
      "reset_data": test_reset_data();
      "reset_release": test_reset_release();
      "ordering": test_ordering();
      "stress": test_stress();
      "reset_reads": test_reset_reads();
      "reset_active": test_reset_active();
      "reset_writes": test_reset_writes();
      "reset_busy": test_reset_busy();
      "read_bound": test_read_bound();
      "write_errors": test_write_errors();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A second test named by +then= runs after the first has been checked, in the same simulation. The sign-off list
  // holds at most twelve runs, so a short test can ride along with another this way.
  initial begin
    real limit_us;
    string next_name;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("host_latency_ns=%f", host_latency_ns));
    memory.latency_cycles = int'(host_latency_ns / (2.0 * period_ns) + 0.5);
    limit_us = test_name == "workload" ? 400.0 : 300.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
      end
    join_none
    self_test();
    power_up();
    run_test(test_name);
    finish_test();
    if ($value$plusargs("then=%s", next_name)) begin
      run_test(next_name);
      finish_test();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
