module jihlava_nfc (ahb_hready,
    ahb_hreadyout,
    ahb_hresp,
    ahb_hsel,
    ahb_hwrite,
    clk_core,
    clk_div_sync,
    codec_flush,
    codec_rx_error,
    codec_rx_last,
    codec_rx_ready,
    codec_rx_valid,
    codec_tx_last,
    codec_tx_mode,
    codec_tx_ready,
    codec_tx_valid,
    m_axi_arready,
    m_axi_arvalid,
    m_axi_awready,
    m_axi_awvalid,
    m_axi_bready,
    m_axi_bvalid,
    m_axi_rlast,
    m_axi_rready,
    m_axi_rvalid,
    m_axi_wlast,
    m_axi_wready,
    m_axi_wvalid,
    phy0_flush,
    phy0_rx_last,
    phy0_rx_ready,
    phy0_rx_valid,
    phy0_tx_last,
    phy0_tx_ready,
    phy0_tx_valid,
    phy0_wp_n,
    phy1_flush,
    phy1_rx_last,
    phy1_rx_ready,
    phy1_rx_valid,
    phy1_tx_last,
    phy1_tx_ready,
    phy1_tx_valid,
    phy1_wp_n,
    phy2_flush,
    phy2_rx_last,
    phy2_rx_ready,
    phy2_rx_valid,
    phy2_tx_last,
    phy2_tx_ready,
    phy2_tx_valid,
    phy2_wp_n,
    phy3_flush,
    phy3_rx_last,
    phy3_rx_ready,
    phy3_rx_valid,
    phy3_tx_last,
    phy3_tx_ready,
    phy3_tx_valid,
    phy3_wp_n,
    rst_core_n,
    rst_h_n,
    rst_q_n,
    scan_clk,
    scan_en,
    scan_mode,
    ahb_haddr,
    ahb_hburst,
    ahb_hprot,
    ahb_hrdata,
    ahb_hsize,
    ahb_htrans,
    ahb_hwdata,
    codec_rx_data,
    codec_tx_data,
    irq,
    m_axi_araddr,
    m_axi_arburst,
    m_axi_arid,
    m_axi_arlen,
    m_axi_arsize,
    m_axi_awaddr,
    m_axi_awburst,
    m_axi_awid,
    m_axi_awlen,
    m_axi_awsize,
    m_axi_bid,
    m_axi_bresp,
    m_axi_rdata,
    m_axi_rid,
    m_axi_rresp,
    m_axi_wdata,
    m_axi_wstrb,
    phy0_ce_n,
    phy0_rb_n,
    phy0_rx_data,
    phy0_tx_data,
    phy0_tx_kind,
    phy1_ce_n,
    phy1_rb_n,
    phy1_rx_data,
    phy1_tx_data,
    phy1_tx_kind,
    phy2_ce_n,
    phy2_rb_n,
    phy2_rx_data,
    phy2_tx_data,
    phy2_tx_kind,
    phy3_ce_n,
    phy3_rb_n,
    phy3_rx_data,
    phy3_tx_data,
    phy3_tx_kind,
    scan_in,
    scan_out);
 input ahb_hready;
 output ahb_hreadyout;
 output ahb_hresp;
 input ahb_hsel;
 input ahb_hwrite;
 input clk_core;
 input clk_div_sync;
 output codec_flush;
 input codec_rx_error;
 input codec_rx_last;
 output codec_rx_ready;
 input codec_rx_valid;
 output codec_tx_last;
 output codec_tx_mode;
 input codec_tx_ready;
 output codec_tx_valid;
 input m_axi_arready;
 output m_axi_arvalid;
 input m_axi_awready;
 output m_axi_awvalid;
 output m_axi_bready;
 input m_axi_bvalid;
 input m_axi_rlast;
 output m_axi_rready;
 input m_axi_rvalid;
 output m_axi_wlast;
 input m_axi_wready;
 output m_axi_wvalid;
 output phy0_flush;
 input phy0_rx_last;
 output phy0_rx_ready;
 input phy0_rx_valid;
 output phy0_tx_last;
 input phy0_tx_ready;
 output phy0_tx_valid;
 output phy0_wp_n;
 output phy1_flush;
 input phy1_rx_last;
 output phy1_rx_ready;
 input phy1_rx_valid;
 output phy1_tx_last;
 input phy1_tx_ready;
 output phy1_tx_valid;
 output phy1_wp_n;
 output phy2_flush;
 input phy2_rx_last;
 output phy2_rx_ready;
 input phy2_rx_valid;
 output phy2_tx_last;
 input phy2_tx_ready;
 output phy2_tx_valid;
 output phy2_wp_n;
 output phy3_flush;
 input phy3_rx_last;
 output phy3_rx_ready;
 input phy3_rx_valid;
 output phy3_tx_last;
 input phy3_tx_ready;
 output phy3_tx_valid;
 output phy3_wp_n;
 input rst_core_n;
 input rst_h_n;
 input rst_q_n;
 input scan_clk;
 input scan_en;
 input scan_mode;
 input [31:0] ahb_haddr;
 input [2:0] ahb_hburst;
 input [3:0] ahb_hprot;
 output [31:0] ahb_hrdata;
 input [2:0] ahb_hsize;
 input [1:0] ahb_htrans;
 input [31:0] ahb_hwdata;
 input [63:0] codec_rx_data;
 output [63:0] codec_tx_data;
 output [3:0] irq;
 output [63:0] m_axi_araddr;
 output [1:0] m_axi_arburst;
 output [2:0] m_axi_arid;
 output [7:0] m_axi_arlen;
 output [2:0] m_axi_arsize;
 output [63:0] m_axi_awaddr;
 output [1:0] m_axi_awburst;
 output [2:0] m_axi_awid;
 output [7:0] m_axi_awlen;
 output [2:0] m_axi_awsize;
 input [2:0] m_axi_bid;
 input [1:0] m_axi_bresp;
 input [127:0] m_axi_rdata;
 input [2:0] m_axi_rid;
 input [1:0] m_axi_rresp;
 output [127:0] m_axi_wdata;
 output [15:0] m_axi_wstrb;
 output [3:0] phy0_ce_n;
 input [3:0] phy0_rb_n;
 input [63:0] phy0_rx_data;
 output [63:0] phy0_tx_data;
 output [2:0] phy0_tx_kind;
 output [3:0] phy1_ce_n;
 input [3:0] phy1_rb_n;
 input [63:0] phy1_rx_data;
 output [63:0] phy1_tx_data;
 output [2:0] phy1_tx_kind;
 output [3:0] phy2_ce_n;
 input [3:0] phy2_rb_n;
 input [63:0] phy2_rx_data;
 output [63:0] phy2_tx_data;
 output [2:0] phy2_tx_kind;
 output [3:0] phy3_ce_n;
 input [3:0] phy3_rb_n;
 input [63:0] phy3_rx_data;
 output [63:0] phy3_tx_data;
 output [2:0] phy3_tx_kind;
 input [15:0] scan_in;
 output [15:0] scan_out;
endmodule
