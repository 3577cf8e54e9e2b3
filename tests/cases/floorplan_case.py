import os
import subprocess
import sys
from pathlib import Path

import odb
from openroad import Tech

# A stand-in netlist with the block's macros, a few ports of every group and
# 16 one-flop chains, floorplanned by the project's own script. Unconnected
# ICGx8DC cells bring the cell area to about 9,500 um2, the placed design's,
# which fills the frozen core to the planned 53%.
FILL_CELLS = 13570
out_def = Path(sys.argv[1])
work = out_def.parent
repository = Path(__file__).resolve().parents[2]
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

tech = Tech()
for lef in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_64x256.lef"]:
    tech.readLef(str(platform / "lef" / lef))
db = tech.getDB()
chip = odb.dbChip_create(db, tech.getTech())
block = odb.dbBlock_create(chip, "jihlava_nfc")


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit(f"no master {name}")
    return found


def net(name):
    return block.findNet(name) or odb.dbNet_create(block, name)


def port(name, direction):
    bterm = odb.dbBTerm_create(net(name), name)
    bterm.setIoType(direction)
    return bterm


# PORTS
outputs = ["m_axi_awvalid", "m_axi_wdata[0]", "m_axi_wdata[1]", "ahb_hreadyout", "irq[0]", "irq[3]",
           "codec_tx_valid", "codec_flush"] + [f"phy{c}_{pin}" for c in range(4) for pin in ("tx_valid", "tx_data[0]", "flush")]
inputs = ["m_axi_awready", "ahb_hsel", "ahb_haddr[0]", "codec_rx_valid", "codec_rx_data[0]", "clk_core", "scan_clk",
          "rst_core_n", "rst_h_n", "rst_q_n", "clk_div_sync", "scan_mode", "scan_en"] + [f"phy{c}_rx_valid" for c in range(4)]
for name in outputs + [f"scan_out[{i}]" for i in range(16)]:
    port(name, "OUTPUT")
for name in inputs + [f"scan_in[{i}]" for i in range(16)]:
    port(name, "INPUT")

# MACROS
# Names as the flat netlist gives them, with escaped generate indices.
for channel in range(4):
    for bank in range(2):
        odb.dbInst_create(block, master("fakeram_256x64"),
                          f"gen_channel\\[{channel}\\].u_page_buffer.g_buffer\\[{bank}\\].u_sram.u_macro")
    odb.dbInst_create(block, master("fakeram7_64x256"),
                      f"u_descriptor_engine.g_channel\\[{channel}\\].u_cache.u_sram.u_macro")

# CHAINS
for index in range(16):
    clock = "clk_c" if index < 6 else "clk_h" if index < 11 else "clk_q"
    flop = odb.dbInst_create(block, master("SDFHx1_ASAP7_75t_R"), f"u_chain_{index}.flop")
    buffer = odb.dbInst_create(block, master("BUFx2_ASAP7_75t_R"), f"scan_out_buffer_{index}")
    flop.findITerm("CLK").connect(net(clock))
    flop.findITerm("SE").connect(net("scan_en"))
    flop.findITerm("SI").connect(net(f"scan_in[{index}]"))
    flop.findITerm("D").connect(net("codec_rx_valid"))
    flop.findITerm("QN").connect(net(f"scan_link_{index}"))
    buffer.findITerm("A").connect(net(f"scan_link_{index}"))
    buffer.findITerm("Y").connect(net(f"scan_out[{index}]"))
for index in range(FILL_CELLS):
    odb.dbInst_create(block, master("ICGx8DC_ASAP7_75t_R"), f"u_logic.cell_{index}")

# FLOORPLAN
# The project's script sizes the die. It takes the site from the first row.
site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")
dbu = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 300 * dbu, 150 * dbu))
odb.dbRow_create(block, "ROW_0", site, 2 * dbu, 2 * dbu, "R0", "HORIZONTAL", 1000, site.getWidth())
odb.write_db(db, str(work / "2_1_floorplan.odb"))
environment = dict(os.environ, RESULTS_DIR=str(work), MAKE_TRACKS=str(platform / "openRoad/make_tracks.tcl"),
                   IO_PLACER_H="M4", IO_PLACER_V="M5")
floorplan = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-no_init",
                            str(repository / "flow/floorplan.py")], env=environment)
if floorplan.returncode != 0:
    raise SystemExit("flow/floorplan.py failed on the stand-in netlist")

# PINS
# The flow places the pins in the script's regions during placement.
pins = work / "place_pins.tcl"
pins.write_text(f"read_db {work / '2_1_floorplan.odb'}\nplace_pins -hor_layers M4 -ver_layers M5\n"
                f"write_db {work / '2_1_floorplan.odb'}\n")
if subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", str(pins)]).returncode != 0:
    raise SystemExit("pin placement failed on the stand-in floorplan")

# GRID
# One strap of each supply on M8 and on M9 stands in for the mesh.
placed = odb.dbDatabase.create()
odb.read_db(placed, str(work / "2_1_floorplan.odb"))
block = placed.getChip().getBlock()
die = block.getDieArea()
for offset, (name, kind) in enumerate((("VDD", "POWER"), ("VSS", "GROUND"))):
    supply = odb.dbNet_create(block, name)
    supply.setSpecial()
    supply.setSigType(kind)
    wire = odb.dbSWire_create(supply, "ROUTED")
    for layer in ("M8", "M9"):
        y = die.yMin() + (offset + 1) * die.dy() // 3
        odb.dbSBox_create(wire, placed.getTech().findLayer(layer), die.xMin(), y, die.xMax(), y + 6400, "STRIPE")
block.setDefUnits(block.getDbUnitsPerMicron())
odb.write_def(block, str(out_def))
