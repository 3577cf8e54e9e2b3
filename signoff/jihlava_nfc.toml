include = ["signoff/jihlava_nfc.limits.toml", "$power"]
design = "design.json"
patience = 4

# A second flow folder is judged with -D work=FOLDER, and its own feed points
# with -D power=FILE.
[vars]
work = "build/flow"
power = "signoff/jihlava_nfc.power.toml"

[files]
synth = "$work/results/asap7/jihlava_nfc/base/1_2_yosys.v"
odb = "$work/results/asap7/jihlava_nfc/base/6_final.odb"
gds = "$work/results/asap7/jihlava_nfc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jihlava_nfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jihlava_nfc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_h_n", "rst_q_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the 16 chains are stitched after global placement and reordered by clock leaf after the tree"

# CONSTANT OUTPUTS AND UNREAD INPUTS
# The interface fixes these fields (Jihlava-NFC interface, AXI4 master,
# AHB-Lite slave and PHY word kinds).
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]"]
reason = "every burst starts on a 16-byte beat"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "bursts are at most 16 beats"

[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst", "m_axi_awid"]
reason = "every burst is INCR of 16-byte beats, and every write uses AWID 0"

[[allow]]
what = "constant_output"
names = ["phy0_tx_kind[2]", "phy1_tx_kind[2]", "phy2_tx_kind[2]", "phy3_tx_kind[2]"]
reason = "word kinds 4 to 7 are never sent"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "the AHB slave takes word accesses only"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]",
         "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
         "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
         "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the fabric decodes the block's 4 KB window, and address bits 31:12 are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hsize"]
reason = "burst and protection are ignored, and every access is taken as a word"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "every write uses AWID 0, so BID carries nothing"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "only bit 1 tells an error (SLVERR, DECERR) from OKAY and EXOKAY"

# PORT BUDGETS THAT THE LOCKED LIMITS LEAVE OPEN
# These are the specification's own figures: interrupts with the other clk_h
# ports on the north edge, the divider alignment input with the codec ports on
# clk_core, and the scan ports at 40% of the scan_clk period in shift mode.
[[timing.port]]
name = "irq*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "clk_div_sync"
modes = ["func"]
input_ns = [0.0, 0.4]

# In functional mode the scan inputs are static and scan_out is driven low;
# the SDC times them against clk_core like the other west-edge inputs.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clk_core keeps running in shift mode because the divider flops are not
# scanned and stay on it.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]
