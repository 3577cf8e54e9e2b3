// Four-channel NAND flash DMA sequencer.
module jihlava_nfc
  import nfc_pkg::*;
#(
  parameter int OPQ_DEPTH = 4           // 4 to 16; 4 comes nearest the planned cell count
) (
  // CLOCKS, RESETS, TEST
  input  logic          clk_core,
  input  logic          scan_clk,
  input  logic          rst_core_n,
  input  logic          rst_h_n,
  input  logic          rst_q_n,
  input  logic          clk_div_sync,
  input  logic          scan_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,          // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,

  // AXI4 MASTER
  output logic [2:0]    m_axi_awid,
  output logic [63:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [127:0]  m_axi_wdata,
  output logic [15:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [2:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  output logic [2:0]    m_axi_arid,
  output logic [63:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [2:0]    m_axi_rid,
  input  logic [127:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,

  // AHB-LITE SLAVE
  input  logic          ahb_hsel,
  input  logic [31:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  output logic [3:0]    irq,

  // CODEC STREAMS
  output logic          codec_tx_valid,
  input  logic          codec_tx_ready,
  output logic [63:0]   codec_tx_data,
  output logic          codec_tx_last,
  output logic          codec_tx_mode,
  input  logic          codec_rx_valid,
  output logic          codec_rx_ready,
  input  logic [63:0]   codec_rx_data,
  input  logic          codec_rx_last,
  input  logic          codec_rx_error,
  output logic          codec_flush,

  // PHY WORD PORT 0
  output logic          phy0_tx_valid,
  input  logic          phy0_tx_ready,
  output logic [2:0]    phy0_tx_kind,
  output logic [63:0]   phy0_tx_data,
  output logic          phy0_tx_last,
  input  logic          phy0_rx_valid,
  output logic          phy0_rx_ready,
  input  logic [63:0]   phy0_rx_data,
  input  logic          phy0_rx_last,
  output logic          phy0_flush,
  output logic [3:0]    phy0_ce_n,
  output logic          phy0_wp_n,
  input  logic [3:0]    phy0_rb_n,

  // PHY WORD PORT 1
  output logic          phy1_tx_valid,
  input  logic          phy1_tx_ready,
  output logic [2:0]    phy1_tx_kind,
  output logic [63:0]   phy1_tx_data,
  output logic          phy1_tx_last,
  input  logic          phy1_rx_valid,
  output logic          phy1_rx_ready,
  input  logic [63:0]   phy1_rx_data,
  input  logic          phy1_rx_last,
  output logic          phy1_flush,
  output logic [3:0]    phy1_ce_n,
  output logic          phy1_wp_n,
  input  logic [3:0]    phy1_rb_n,

  // PHY WORD PORT 2
  output logic          phy2_tx_valid,
  input  logic          phy2_tx_ready,
  output logic [2:0]    phy2_tx_kind,
  output logic [63:0]   phy2_tx_data,
  output logic          phy2_tx_last,
  input  logic          phy2_rx_valid,
  output logic          phy2_rx_ready,
  input  logic [63:0]   phy2_rx_data,
  input  logic          phy2_rx_last,
  output logic          phy2_flush,
  output logic [3:0]    phy2_ce_n,
  output logic          phy2_wp_n,
  input  logic [3:0]    phy2_rb_n,

  // PHY WORD PORT 3
  output logic          phy3_tx_valid,
  input  logic          phy3_tx_ready,
  output logic [2:0]    phy3_tx_kind,
  output logic [63:0]   phy3_tx_data,
  output logic          phy3_tx_last,
  input  logic          phy3_rx_valid,
  output logic          phy3_rx_ready,
  input  logic [63:0]   phy3_rx_data,
  input  logic          phy3_rx_last,
  output logic          phy3_flush,
  output logic [3:0]    phy3_ce_n,
  output logic          phy3_wp_n,
  input  logic [3:0]    phy3_rb_n
);

  // CLOCKS, RESETS AND ABORTS
  logic clk_c;
  logic clk_h;
  logic clk_q;
  logic rst_c;
  logic rst_h;
  logic rst_h_port;
  logic rst_q;
  logic abort_c;
  logic abort_h;
  logic abort_q;
  logic reset_all_h;
  logic drain_busy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] core_phase;               // not needed by the units
  /* verilator lint_on UNUSEDSIGNAL */

  clock_reset u_clock_reset (
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .rst_core_n   (rst_core_n),
    .rst_h_n      (rst_h_n),
    .rst_q_n      (rst_q_n),
    .clk_div_sync (clk_div_sync),
    .drain_busy   (drain_busy),
    .clk_c        (clk_c),
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .core_phase   (core_phase),
    .rst_c        (rst_c),
    .rst_h        (rst_h),
    .rst_h_port   (rst_h_port),
    .rst_q        (rst_q),
    .abort_c      (abort_c),
    .abort_h      (abort_h),
    .abort_q      (abort_q),
    .reset_all_h  (reset_all_h)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // REGISTERS
  logic [3:0]       enable;
  logic [3:0]       hold;
  logic [3:0][63:5] head;
  logic [3:0]       doorbell;
  logic [15:0]      doorbell_count;
  logic [3:0]       active;
  logic [3:0]       halted;
  logic [3:0][3:0]  halt_code;
  logic [3:0][15:0] avail;
  logic [3:0][15:0] records;
  logic [3:0]       record_done;
  logic [3:0]       record_error;
  logic [3:0][31:0] timing;

  ahb_regs #(.OPQ_DEPTH(OPQ_DEPTH)) u_ahb_regs (
    .clk            (clk_h),
    .rst            (rst_h),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .enable         (enable),
    .hold           (hold),
    .head           (head),
    .doorbell       (doorbell),
    .doorbell_count (doorbell_count),
    .active         (active),
    .halted         (halted),
    .halt_code      (halt_code),
    .avail          (avail),
    .records        (records),
    .record_done    (record_done),
    .record_error   (record_error),
    .timing         (timing)
  );

  // DESCRIPTOR ENGINE
  logic [3:0]            op_valid;
  logic [3:0]            op_ready;
  op_t [3:0]             op;
  logic [3:0]            done_valid;
  logic [3:0]            done_ready;
  done_t [3:0]           done;
  logic                  read_done_valid;
  logic                  read_done_ready;
  logic [1:0]            read_done_channel;
  done_t                 read_done;
  logic                  read_error_valid;
  logic [1:0]            read_error_channel;
  logic [TAG_W-1:0]      read_error_tag;
  logic [3:0]            fetch_valid;
  logic [3:0]            fetch_ready;
  logic [3:0][63:4]      fetch_address;
  logic                  descriptor_valid;
  logic [1:0]            descriptor_channel;
  logic [127:0]          descriptor_data;
  logic                  descriptor_last;
  logic                  descriptor_error;
  logic                  record_aw_valid;
  logic                  record_aw_ready;
  logic [63:4]           record_aw_address;
  logic [1:0]            record_aw_channel;
  logic                  record_w_valid;
  logic                  record_w_ready;
  logic [127:0]          record_w_data;
  logic                  page_issued;
  logic [1:0]            page_issued_channel;
  logic                  response_valid;
  logic                  response_record;
  logic [1:0]            response_channel;
  logic [TAG_W-1:0]      response_tag;
  logic                  response_last;
  logic                  response_error;
  logic [3:0]            data_open;

  descriptor_engine u_descriptor_engine (
    .clk_h               (clk_h),
    .rst_h               (rst_h),
    .abort_h             (abort_h),
    .scan_en             (scan_en),
    .enable              (enable),
    .hold                (hold),
    .head                (head),
    .doorbell            (doorbell),
    .doorbell_count      (doorbell_count),
    .active              (active),
    .halted              (halted),
    .halt_code           (halt_code),
    .avail               (avail),
    .records             (records),
    .record_done         (record_done),
    .record_error        (record_error),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .op                  (op),
    .done_valid          (done_valid),
    .done_ready          (done_ready),
    .done                (done),
    .read_done_valid     (read_done_valid),
    .read_done_ready     (read_done_ready),
    .read_done_channel   (read_done_channel),
    .read_done           (read_done),
    .read_error_valid    (read_error_valid),
    .read_error_channel  (read_error_channel),
    .read_error_tag      (read_error_tag),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_address       (fetch_address),
    .descriptor_valid    (descriptor_valid),
    .descriptor_channel  (descriptor_channel),
    .descriptor_data     (descriptor_data),
    .descriptor_last     (descriptor_last),
    .descriptor_error    (descriptor_error),
    .record_aw_valid     (record_aw_valid),
    .record_aw_ready     (record_aw_ready),
    .record_aw_address   (record_aw_address),
    .record_aw_channel   (record_aw_channel),
    .record_w_valid      (record_w_valid),
    .record_w_ready      (record_w_ready),
    .record_w_data       (record_w_data),
    .page_issued         (page_issued),
    .page_issued_channel (page_issued_channel),
    .response_valid      (response_valid),
    .response_record     (response_record),
    .response_channel    (response_channel),
    .response_tag        (response_tag),
    .response_last       (response_last),
    .response_error      (response_error),
    .data_open           (data_open)
  );

  // AXI MASTER
  localparam int READ_AHEAD = 64;       // host read beats open for page programs

  logic              data_ar_valid;
  logic              data_ar_ready;
  logic [63:4]       data_ar_address;
  logic [3:0]        data_ar_length;
  logic              data_r_valid;
  logic              data_r_ready;
  logic [127:0]      data_r_data;
  logic              data_r_error;
  logic              data_aw_valid;
  logic              data_aw_ready;
  logic [63:4]       data_aw_address;
  logic [3:0]        data_aw_length;
  logic [1:0]        data_aw_channel;
  logic [TAG_W-1:0]  data_aw_tag;
  logic              data_aw_last;
  logic              data_w_valid;
  logic              data_w_ready;
  logic [127:0]      data_w_data;
  logic [15:0]       data_w_strobe;

  axi_master #(.READ_AHEAD(READ_AHEAD)) u_axi_master (
    .clk                 (clk_h),
    .rst_h_port          (rst_h_port),
    .rst_h               (rst_h),
    .abort_h             (abort_h),
    .reset_all_h         (reset_all_h),
    .drain_busy          (drain_busy),
    .data_open           (data_open),
    .m_axi_awid          (m_axi_awid),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awsize        (m_axi_awsize),
    .m_axi_awburst       (m_axi_awburst),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready),
    .m_axi_bid           (m_axi_bid),
    .m_axi_bresp         (m_axi_bresp),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .m_axi_arid          (m_axi_arid),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arsize        (m_axi_arsize),
    .m_axi_arburst       (m_axi_arburst),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_rid           (m_axi_rid),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_address       (fetch_address),
    .descriptor_valid    (descriptor_valid),
    .descriptor_channel  (descriptor_channel),
    .descriptor_data     (descriptor_data),
    .descriptor_last     (descriptor_last),
    .descriptor_error    (descriptor_error),
    .record_aw_valid     (record_aw_valid),
    .record_aw_ready     (record_aw_ready),
    .record_aw_address   (record_aw_address),
    .record_aw_channel   (record_aw_channel),
    .record_w_valid      (record_w_valid),
    .record_w_ready      (record_w_ready),
    .record_w_data       (record_w_data),
    .data_ar_valid       (data_ar_valid),
    .data_ar_ready       (data_ar_ready),
    .data_ar_address     (data_ar_address),
    .data_ar_length      (data_ar_length),
    .data_r_valid        (data_r_valid),
    .data_r_ready        (data_r_ready),
    .data_r_data         (data_r_data),
    .data_r_error        (data_r_error),
    .data_aw_valid       (data_aw_valid),
    .data_aw_ready       (data_aw_ready),
    .data_aw_address     (data_aw_address),
    .data_aw_length      (data_aw_length),
    .data_aw_channel     (data_aw_channel),
    .data_aw_tag         (data_aw_tag),
    .data_aw_last        (data_aw_last),
    .data_w_valid        (data_w_valid),
    .data_w_ready        (data_w_ready),
    .data_w_data         (data_w_data),
    .data_w_strobe       (data_w_strobe),
    .page_issued         (page_issued),
    .page_issued_channel (page_issued_channel),
    .response_valid      (response_valid),
    .response_record     (response_record),
    .response_channel    (response_channel),
    .response_tag        (response_tag),
    .response_last       (response_last),
    .response_error      (response_error)
  );

  // SCATTER-GATHER AND HOST FIFOS
  logic             host_job_valid;
  logic             host_job_ready;
  host_job_t        host_job;
  logic             h2c_push_valid;
  logic             h2c_push_ready;
  logic [127:0]     h2c_push_data;
  logic             h2c_pop_valid;
  logic             h2c_pop_ready;
  logic [63:0]      h2c_pop_data;
  logic             c2h_push_valid;
  logic             c2h_push_ready;
  logic [63:0]      c2h_push_data;
  logic             c2h_pop_valid;
  logic             c2h_pop_ready;
  logic [127:0]     c2h_pop_data;

  // Read-ahead is larger than the FIFO because R beats wait on rready in the
  // fabric, which hides the host latency without a deep FIFO.
  scatter_gather #(.READ_AHEAD(READ_AHEAD)) u_scatter_gather (
    .clk                (clk_h),
    .abort_h            (abort_h),
    .host_job_valid     (host_job_valid),
    .host_job_ready     (host_job_ready),
    .host_job           (host_job),
    .push_valid         (h2c_push_valid),
    .push_ready         (h2c_push_ready),
    .push_data          (h2c_push_data),
    .pop_valid          (c2h_pop_valid),
    .pop_ready          (c2h_pop_ready),
    .pop_data           (c2h_pop_data),
    .data_ar_valid      (data_ar_valid),
    .data_ar_ready      (data_ar_ready),
    .data_ar_address    (data_ar_address),
    .data_ar_length     (data_ar_length),
    .data_r_valid       (data_r_valid),
    .data_r_ready       (data_r_ready),
    .data_r_data        (data_r_data),
    .data_r_error       (data_r_error),
    .data_aw_valid      (data_aw_valid),
    .data_aw_ready      (data_aw_ready),
    .data_aw_address    (data_aw_address),
    .data_aw_length     (data_aw_length),
    .data_aw_channel    (data_aw_channel),
    .data_aw_tag        (data_aw_tag),
    .data_aw_last       (data_aw_last),
    .data_w_valid       (data_w_valid),
    .data_w_ready       (data_w_ready),
    .data_w_data        (data_w_data),
    .data_w_strobe      (data_w_strobe),
    .read_error_valid   (read_error_valid),
    .read_error_channel (read_error_channel),
    .read_error_tag     (read_error_tag)
  );

  host_fifo #(.WR_W(128), .RD_W(64), .DEPTH(4)) u_host_fifo_to_core (
    .wr_clk   (clk_h),
    .wr_abort (abort_h),
    .wr_valid (h2c_push_valid),
    .wr_ready (h2c_push_ready),
    .wr_data  (h2c_push_data),
    .rd_clk   (clk_c),
    .rd_abort (abort_c),
    .rd_valid (h2c_pop_valid),
    .rd_ready (h2c_pop_ready),
    .rd_data  (h2c_pop_data)
  );

  host_fifo #(.WR_W(64), .RD_W(128), .DEPTH(4)) u_host_fifo_to_host (
    .wr_clk   (clk_c),
    .wr_abort (abort_c),
    .wr_valid (c2h_push_valid),
    .wr_ready (c2h_push_ready),
    .wr_data  (c2h_push_data),
    .rd_clk   (clk_h),
    .rd_abort (abort_h),
    .rd_valid (c2h_pop_valid),
    .rd_ready (c2h_pop_ready),
    .rd_data  (c2h_pop_data)
  );

  // SECTOR FRAMER
  logic [3:0]       buffer_job_valid;
  logic [3:0]       buffer_job_ready;
  cw_job_t [3:0]    buffer_job;
  logic [3:0]       buffer_job_buffer;
  logic [7:0]       buffer_read;
  logic [7:0]       buffer_read_address;
  logic [7:0][63:0] buffer_read_data;
  logic [7:0]       buffer_write;
  logic [7:0]       buffer_write_address;
  logic [63:0]      buffer_write_data;

  sector_framer u_sector_framer (
    .clk_c                (clk_c),
    .clk_h                (clk_h),
    .rst_c                (rst_c),
    .abort_c              (abort_c),
    .abort_h              (abort_h),
    .scan_en              (scan_en),
    .codec_tx_valid       (codec_tx_valid),
    .codec_tx_ready       (codec_tx_ready),
    .codec_tx_data        (codec_tx_data),
    .codec_tx_last        (codec_tx_last),
    .codec_tx_mode        (codec_tx_mode),
    .codec_rx_valid       (codec_rx_valid),
    .codec_rx_ready       (codec_rx_ready),
    .codec_rx_data        (codec_rx_data),
    .codec_rx_last        (codec_rx_last),
    .codec_rx_error       (codec_rx_error),
    .codec_flush          (codec_flush),
    .from_host_valid      (h2c_pop_valid),
    .from_host_ready      (h2c_pop_ready),
    .from_host_data       (h2c_pop_data),
    .to_host_valid        (c2h_push_valid),
    .to_host_ready        (c2h_push_ready),
    .to_host_data         (c2h_push_data),
    .host_job_valid       (host_job_valid),
    .host_job_ready       (host_job_ready),
    .host_job             (host_job),
    .read_done_valid      (read_done_valid),
    .read_done_ready      (read_done_ready),
    .read_done_channel    (read_done_channel),
    .read_done            (read_done),
    .buffer_job_valid     (buffer_job_valid),
    .buffer_job_ready     (buffer_job_ready),
    .buffer_job           (buffer_job),
    .buffer_job_buffer    (buffer_job_buffer),
    .buffer_read          (buffer_read),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_data     (buffer_read_data),
    .buffer_write         (buffer_write),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data)
  );

  // CHANNELS
  logic [3:0][2:0]  phy_tx_kind;
  logic [3:0][63:0] phy_tx_data;
  logic [3:0][63:0] phy_rx_data;
  logic [3:0][3:0]  phy_ce_n;
  logic [3:0][3:0]  phy_rb_n;
  logic [3:0]       phy_tx_valid;
  logic [3:0]       phy_tx_ready;
  logic [3:0]       phy_tx_last;
  logic [3:0]       phy_rx_valid;
  logic [3:0]       phy_rx_ready;
  logic [3:0]       phy_rx_last;
  logic [3:0]       phy_flush;
  logic [3:0]       phy_wp_n;

  for (genvar c = 0; c < 4; c++) begin : gen_channel
    logic        pop_valid;
    logic        pop_ready;
    op_t         pop_op;
    logic        job_valid;
    logic        job_ready;
    cw_job_t     job;
    logic        grant_valid;
    logic        grant_ready;
    logic        fill_valid;
    logic        fill_ready;
    logic [63:0] fill_data;
    logic        drain_valid;
    logic        drain_ready;
    logic [63:0] drain_data;
    logic        drain_last;

    operation_queue #(.OPQ_DEPTH(OPQ_DEPTH)) u_operation_queue (
      .clk_h      (clk_h),
      .abort_h    (abort_h),
      .push_valid (op_valid[c]),
      .push_ready (op_ready[c]),
      .push_op    (op[c]),
      .clk_q      (clk_q),
      .abort_q    (abort_q),
      .pop_valid  (pop_valid),
      .pop_ready  (pop_ready),
      .pop_op     (pop_op)
    );

    cycle_generator u_cycle_generator (
      .clk_q        (clk_q),
      .rst_q        (rst_q),
      .abort_q      (abort_q),
      .clk_h        (clk_h),
      .abort_h      (abort_h),
      .scan_en      (scan_en),
      .pop_valid    (pop_valid),
      .pop_ready    (pop_ready),
      .pop_op       (pop_op),
      .timing       (timing[c]),
      .done_valid   (done_valid[c]),
      .done_ready   (done_ready[c]),
      .done         (done[c]),
      .job_valid    (job_valid),
      .job_ready    (job_ready),
      .job          (job),
      .grant_valid  (grant_valid),
      .grant_ready  (grant_ready),
      .fill_valid   (fill_valid),
      .fill_ready   (fill_ready),
      .fill_data    (fill_data),
      .drain_valid  (drain_valid),
      .drain_ready  (drain_ready),
      .drain_data   (drain_data),
      .drain_last   (drain_last),
      .phy_tx_valid (phy_tx_valid[c]),
      .phy_tx_ready (phy_tx_ready[c]),
      .phy_tx_kind  (phy_tx_kind[c]),
      .phy_tx_data  (phy_tx_data[c]),
      .phy_tx_last  (phy_tx_last[c]),
      .phy_rx_valid (phy_rx_valid[c]),
      .phy_rx_ready (phy_rx_ready[c]),
      .phy_rx_data  (phy_rx_data[c]),
      .phy_rx_last  (phy_rx_last[c]),
      .phy_flush    (phy_flush[c]),
      .phy_ce_n     (phy_ce_n[c]),
      .phy_wp_n     (phy_wp_n[c]),
      .phy_rb_n     (phy_rb_n[c])
    );

    page_buffer u_page_buffer (
      .clk_c                (clk_c),
      .clk_q                (clk_q),
      .abort_c              (abort_c),
      .abort_q              (abort_q),
      .job_valid            (job_valid),
      .job_ready            (job_ready),
      .job                  (job),
      .grant_valid          (grant_valid),
      .grant_ready          (grant_ready),
      .fill_valid           (fill_valid),
      .fill_ready           (fill_ready),
      .fill_data            (fill_data),
      .drain_valid          (drain_valid),
      .drain_ready          (drain_ready),
      .drain_data           (drain_data),
      .drain_last           (drain_last),
      .framer_job_valid     (buffer_job_valid[c]),
      .framer_job_ready     (buffer_job_ready[c]),
      .framer_job           (buffer_job[c]),
      .framer_job_buffer    (buffer_job_buffer[c]),
      .framer_read          (buffer_read[2*c+1:2*c]),
      .framer_read_address  (buffer_read_address),
      .framer_read_data     (buffer_read_data[2*c+1:2*c]),
      .framer_write         (buffer_write[2*c+1:2*c]),
      .framer_write_address (buffer_write_address),
      .framer_write_data    (buffer_write_data)
    );
  end

  // PHY PORTS IN PHY ORDER
  assign phy0_tx_valid = phy_tx_valid[0];
  assign phy_tx_ready[0] = phy0_tx_ready;
  assign phy0_tx_kind = phy_tx_kind[0];
  assign phy0_tx_data = phy_tx_data[0];
  assign phy0_tx_last = phy_tx_last[0];
  assign phy_rx_valid[0] = phy0_rx_valid;
  assign phy0_rx_ready = phy_rx_ready[0];
  assign phy_rx_data[0] = phy0_rx_data;
  assign phy_rx_last[0] = phy0_rx_last;
  assign phy0_flush = phy_flush[0];
  assign phy0_ce_n = phy_ce_n[0];
  assign phy0_wp_n = phy_wp_n[0];
  assign phy_rb_n[0] = phy0_rb_n;

  assign phy1_tx_valid = phy_tx_valid[1];
  assign phy_tx_ready[1] = phy1_tx_ready;
  assign phy1_tx_kind = phy_tx_kind[1];
  assign phy1_tx_data = phy_tx_data[1];
  assign phy1_tx_last = phy_tx_last[1];
  assign phy_rx_valid[1] = phy1_rx_valid;
  assign phy1_rx_ready = phy_rx_ready[1];
  assign phy_rx_data[1] = phy1_rx_data;
  assign phy_rx_last[1] = phy1_rx_last;
  assign phy1_flush = phy_flush[1];
  assign phy1_ce_n = phy_ce_n[1];
  assign phy1_wp_n = phy_wp_n[1];
  assign phy_rb_n[1] = phy1_rb_n;

  assign phy2_tx_valid = phy_tx_valid[2];
  assign phy_tx_ready[2] = phy2_tx_ready;
  assign phy2_tx_kind = phy_tx_kind[2];
  assign phy2_tx_data = phy_tx_data[2];
  assign phy2_tx_last = phy_tx_last[2];
  assign phy_rx_valid[2] = phy2_rx_valid;
  assign phy2_rx_ready = phy_rx_ready[2];
  assign phy_rx_data[2] = phy2_rx_data;
  assign phy_rx_last[2] = phy2_rx_last;
  assign phy2_flush = phy_flush[2];
  assign phy2_ce_n = phy_ce_n[2];
  assign phy2_wp_n = phy_wp_n[2];
  assign phy_rb_n[2] = phy2_rb_n;

  assign phy3_tx_valid = phy_tx_valid[3];
  assign phy_tx_ready[3] = phy3_tx_ready;
  assign phy3_tx_kind = phy_tx_kind[3];
  assign phy3_tx_data = phy_tx_data[3];
  assign phy3_tx_last = phy_tx_last[3];
  assign phy_rx_valid[3] = phy3_rx_valid;
  assign phy3_rx_ready = phy_rx_ready[3];
  assign phy_rx_data[3] = phy3_rx_data;
  assign phy_rx_last[3] = phy3_rx_last;
  assign phy3_flush = phy_flush[3];
  assign phy3_ce_n = phy_ce_n[3];
  assign phy3_wp_n = phy_wp_n[3];
  assign phy_rb_n[3] = phy3_rb_n;

endmodule
