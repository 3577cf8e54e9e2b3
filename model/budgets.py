#!/usr/bin/env python3
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from jihlava.crc import crc32_update  # noqa: E402
from jihlava.randomizer import step  # noqa: E402


def section(title):
    print()
    print(title)
    print("-" * len(title))


def row(*cells, widths=None):
    widths = widths or [34] + [16] * (len(cells) - 1)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())


# KIT DATA

def lef_size(macro):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("budgets: FLOW_HOME is not set, so the macro LEF cannot be read")
    path = Path(flow_home) / "platforms" / "asap7" / "lef" / f"{macro}.lef"
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text())
    if not match:
        sys.exit(f"budgets: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054

BUFFER_MACRO = "fakeram_256x64"
CACHE_MACRO = "fakeram7_64x256"
BUFFER_COUNT = 8
CACHE_COUNT = 4
BUFFER_INPUTS = 8 + 64 + 2              # address, write data, ce, we
CACHE_INPUTS = 6 + 256 + 2

# PLAN ESTIMATES
CELL_AREA = 7200.0                      # um2 after synthesis, with scan flops
UTILIZATION = 0.53
ASPECT = 2.0
PLANNED_CELLS = {                       # unit: (domain, cells at OPQ_DEPTH 8)
    "clock_reset": ("all", 300),
    "ahb_regs": ("clk_h", 4000),
    "descriptor_engine": ("clk_h", 7000),
    "descriptor_cache x4": ("clk_h", 800),
    "axi_master": ("clk_h", 3000),
    "scatter_gather": ("clk_h", 5000),
    "host_fifo x2": ("clk_h, clk_core", 2000),
    "operation_queue x4": ("clk_h", 7700),
    "cycle_generator x4": ("clk_q", 10000),
    "page_buffer x4": ("clk_core", 3000),
    "sector_framer": ("clk_core", 8000),
}
CELLS_PER_QUEUE_ENTRY = 1000            # all four channels, 384 bits
CELL_TARGET = 50000

# PORTS, from the interface specification
AXI_OUT = dict(awid=3, awaddr=64, awlen=8, awsize=3, awburst=2, awvalid=1, wdata=128, wstrb=16,
               wlast=1, wvalid=1, bready=1, arid=3, araddr=64, arlen=8, arsize=3, arburst=2,
               arvalid=1, rready=1)
AXI_IN = dict(awready=1, wready=1, bid=3, bresp=2, bvalid=1, arready=1, rid=3, rdata=128, rresp=2,
              rlast=1, rvalid=1)
AXI_CONSTANT = 3 + 3 + 2 + 3 + 2        # awid, awsize, awburst, arsize, arburst
AHB_IN = dict(hsel=1, haddr=32, htrans=2, hwrite=1, hsize=3, hburst=3, hprot=4, hwdata=32, hready=1)
AHB_OUT = dict(hreadyout=1, hresp=1, hrdata=32, irq=4)
CODEC = dict(tx_valid=1, tx_ready=1, tx_data=64, tx_last=1, tx_mode=1, rx_valid=1, rx_ready=1,
             rx_data=64, rx_last=1, rx_error=1, flush=1)
PHY = dict(tx_valid=1, tx_ready=1, tx_kind=3, tx_data=64, tx_last=1, rx_valid=1, rx_ready=1,
           rx_data=64, rx_last=1, flush=1, ce_n=4, wp_n=1, rb_n=4)
WEST = dict(rst_core_n=1, rst_h_n=1, rst_q_n=1, clk_div_sync=1, scan_mode=1, scan_en=1,
            scan_in=16, scan_out=16)
CLOCK_PINS = 2


def outline():
    section("Outline")
    buffer_w, buffer_h = lef_size(BUFFER_MACRO)
    cache_w, cache_h = lef_size(CACHE_MACRO)
    buffer_area = BUFFER_COUNT * buffer_w * buffer_h
    cache_area = CACHE_COUNT * cache_w * cache_h
    macro_area = buffer_area + cache_area
    core_area = (CELL_AREA + macro_area) / UTILIZATION
    height = math.sqrt(core_area / ASPECT)
    rows = math.ceil(height / ROW_HEIGHT)
    height = rows * ROW_HEIGHT
    sites = math.ceil(ASPECT * height / SITE_WIDTH - 1e-6)
    width = sites * SITE_WIDTH
    row(f"{BUFFER_MACRO}", f"{buffer_w:.2f} x {buffer_h:.2f} um",
        f"x{BUFFER_COUNT} = {buffer_area:,.0f} um2")
    row(f"{CACHE_MACRO}", f"{cache_w:.2f} x {cache_h:.2f} um",
        f"x{CACHE_COUNT} = {cache_area:,.0f} um2")
    row("macros", f"{macro_area:,.0f} um2")
    row("cells (plan estimate)", f"{CELL_AREA:,.0f} um2")
    row("core at 53%", f"{core_area:,.0f} um2")
    row("core, snapped to rows", f"{width:.2f} x {height:.2f} um",
        f"{rows} rows, {sites} sites")
    row("utilization on that core", f"{(CELL_AREA + macro_area) / (width * height):.1%}")
    row("macro share of the core", f"{macro_area / (width * height):.1%}")

    section("Buffer row and caches")
    pair = 2 * buffer_w
    row("eight buffers side by side", f"{BUFFER_COUNT * buffer_w:.1f} um of {width:.1f} um")
    framer_area = PLANNED_CELLS["sector_framer"][1] * CELL_AREA / sum(
        cells for _, cells in PLANNED_CELLS.values())
    framer_width = framer_area / 0.60 / buffer_h
    row("framer cells", f"{framer_area:,.0f} um2", "at 60% in the row height:",
        f"{framer_width:.0f} um wide")
    channel = 10.0
    gap = 5.0
    outer = framer_width / 2 + pair + channel + gap + buffer_w + channel / 2
    row("select to outer pin channel", f"{outer:.0f} um", f"(pin channel {channel:.0f} um,"
        f" gap {gap:.0f} um)")
    row("plus half the pin edge", f"{outer + buffer_h / 2:.0f} um")
    row("two caches at each end", f"{2 * cache_w:.1f} um", f"leaves {width - 4 * cache_w:.1f} um"
        " between them")
    row("cache band depth", f"{cache_h:.1f} um of {height:.1f} um")

    section("Bands")
    halo = 2.0
    cell_each = CELL_AREA / sum(cells for _, cells in PLANNED_CELLS.values())
    row_top = height - cache_h - halo
    row_bottom = row_top - buffer_h
    south_height = row_bottom - halo
    south_units = ("cycle_generator x4", "operation_queue x4")
    north_units = ("ahb_regs", "descriptor_engine", "descriptor_cache x4", "axi_master",
                   "scatter_gather", "host_fifo x2")
    south_cells = sum(PLANNED_CELLS[unit][1] for unit in south_units) * cell_each
    north_cells = sum(PLANNED_CELLS[unit][1] for unit in north_units) * cell_each
    north_area = (width - 4 * cache_w - 2 * halo) * cache_h
    row("buffer row, y", f"{row_bottom:.1f} to {row_top:.1f} um")
    row("south band", f"{south_height:.1f} um deep", f"{south_cells:,.0f} um2 of cells",
        f"{south_cells / (south_height * width):.0%}")
    row("north band between caches", f"{north_area:,.0f} um2", f"{north_cells:,.0f} um2 of cells",
        f"{north_cells / north_area:.0%}")
    row_left = width / 2 - (framer_width / 2 + 2 * pair + 2 * channel + gap)
    return dict(width=width, height=height, cache_w=cache_w, cache_h=cache_h,
                row_bottom=row_bottom, row_left=row_left)


def pins(width, height):
    section("Pins by edge")
    north = sum(AXI_OUT.values()) + sum(AXI_IN.values()) + sum(AHB_IN.values()) + sum(
        AHB_OUT.values())
    south = 4 * sum(PHY.values()) + CLOCK_PINS
    east = sum(CODEC.values())
    west = sum(WEST.values())
    row("edge", "pins", "edge um", "pitch um")
    for name, count, length in (("north (AXI, AHB, irq)", north, width),
                                ("south (4 PHY, clocks)", south, width),
                                ("east (codec)", east, height),
                                ("west (resets, sync, scan)", west, height)):
        row(name, count, f"{length:.1f}", f"{length / count:.2f}")
    row("one PHY port", sum(PHY.values()), f"{width / 4:.1f}", f"{width / 4 / sum(PHY.values()):.2f}")
    total = north + south + east + west
    row("total", total)
    return total - AXI_CONSTANT - CLOCK_PINS


def fixed_paths():
    section("Buffer read, one clk_core cycle (ps)")
    items = [("macro clock-to-output, 218 + 10%", 240, 240),
             ("wire, up to 110 um", 100, 100),
             ("eight-way AND-OR select, 3 levels", 100, 140),
             ("flop setup", 50, 50),
             ("setup uncertainty, 3%", 30, 30),
             ("skew allowance", 30, 30)]
    for name, low, high in items:
        row(name, f"{low}" if low == high else f"{low} to {high}", widths=[36, 12])
    low = sum(item[1] for item in items)
    high = sum(item[2] for item in items)
    row("total", f"{low} to {high}", widths=[36, 12])
    row("slack of 1,000", f"{1000 - high} to {1000 - low}", widths=[36, 12])
    row("early page buffer tap, not counted", "up to 30", widths=[36, 12])

    section("CRC-32 and randomizer state loops")
    state_fanin = [0] * 32
    data_fanin = [0] * 32
    for bit in range(32):
        update = crc32_update(1 << bit, bytes(8))
        for out in range(32):
            state_fanin[out] += update >> out & 1
    for bit in range(64):
        update = crc32_update(0, (1 << bit).to_bytes(8, "little"))
        for out in range(32):
            data_fanin[out] += update >> out & 1
    combined = max(s + d for s, d in zip(state_fanin, data_fanin))
    row("CRC inputs per state bit", f"state {max(state_fanin)}, data {max(data_fanin)}")
    row("XOR2 levels, data in the loop", math.ceil(math.log2(combined)), f"({combined} inputs)")
    row("XOR2 levels, data term ahead", math.ceil(math.log2(max(state_fanin) + 1)),
        f"({max(state_fanin) + 1} inputs)")
    xorshift = max(sum(step(1 << bit) >> out & 1 for bit in range(64)) for out in range(64))
    row("xorshift64 inputs per bit", xorshift, f"{math.ceil(math.log2(xorshift))} XOR2 levels")


PORT_BUDGETS = [  # interface, period ps, delay ps
    ("codec (clk_core)", 1000, 400),
    ("clk_div_sync (clk_core)", 1000, 400),
    ("AXI and AHB (clk_h)", 2000, 1000),
    ("PHY (clk_q)", 4000, 1600),
    ("scan (scan_clk)", 10000, 4000),
]


def port_budgets():
    section("Port budgets (ps, from the mean clock arrival at the port registers)")
    row("interface", "period", "in/out", "uncertainty", "left inside", widths=[26, 8, 8, 12, 12])
    for name, period, delay in PORT_BUDGETS:
        uncertainty = round(0.03 * period)
        row(name, period, delay, uncertainty, period - delay - uncertainty,
            widths=[26, 8, 8, 12, 12])


def clocks(geometry):
    width = geometry["width"]
    height = geometry["height"]
    cache_w = geometry["cache_w"]
    cache_h = geometry["cache_h"]
    section("Insertion and crossing skew (ps, SS)")
    core_window = (300, 350)
    divided_window = (360, 420)
    core_aim = (335, 345)
    divided_aim = (365, 385)
    skew_limit = 80
    fixed_lvt = 54 + 82 + 54                # root mux, divider, scan mux
    fixed_rvt = 250
    tap = 30
    row("clk_core window, aim", f"{core_window[0]} to {core_window[1]}",
        f"{core_aim[0]} to {core_aim[1]}")
    row("clk_h, clk_q window, aim", f"{divided_window[0]} to {divided_window[1]}",
        f"{divided_aim[0]} to {divided_aim[1]}")
    low = divided_aim[0] - core_aim[1]
    high = divided_aim[1] - core_aim[0]
    row("nominal crossing skew", f"{low} to {high}", f"margin {skew_limit - high} to "
        f"{skew_limit - low}")
    row("divided fixed delay LVT, RVT", fixed_lvt, fixed_rvt)
    row("divided tree after it (LVT)", f"{divided_aim[0] - fixed_lvt} to "
        f"{divided_aim[1] - fixed_lvt}", f"window allows {divided_window[1] - fixed_lvt}")
    row("page buffer clock pins", f"{core_aim[0] - tap} to {core_aim[1]}",
        f"{core_aim[0] - tap - core_window[0]} above the window floor")
    row("40 ps tap (old plan)", f"{core_aim[0] - 40}", "below 300")
    row("caches 40 ps early (old plan)", f"{divided_aim[0] - 40} to {divided_aim[1] - 40}",
        "below 360")
    row("buffer pins to clk_q flops", f"{divided_aim[0] - core_aim[1]} to "
        f"{divided_aim[1] - core_aim[0] + tap}", "so no buffer pin may face a crossing")

    section("Clock root distances (um, Manhattan from the south middle)")
    rate = (490 - fixed_lvt) / 331          # the DR-11 case: 490 ps at 331 um
    root = width / 2
    far_cache_top = (root - cache_w) + height
    far_cache_bottom = (root - cache_w) + (height - cache_h)
    buffer_row = root - geometry["row_left"] + geometry["row_bottom"]
    codec = root + height / 2
    south_corner = root + 10
    row("estimated tree rate", f"{rate:.2f} ps/um", "(from the DR-11 case)")
    for name, distance, fixed in (
            ("cache clock pin at north", far_cache_top, fixed_lvt),
            ("cache clock pin at south", far_cache_bottom, fixed_lvt),
            ("clk_q far corner sink", south_corner, fixed_lvt),
            ("outer buffer clock pin (clk_core)", buffer_row, 54),
            ("codec registers (clk_core)", codec, 54)):
        row(name, f"{distance:.0f} um", f"{fixed + rate * distance:.0f} ps")


def throughput():
    section("Throughput")
    core_ghz = 1.0
    beat_bytes = 8
    lane = beat_bytes * core_ghz
    phy_port = 8 * core_ghz / 4
    nand = 1.6
    page_beats = 16384 // beat_bytes
    codeword_nand_cycles = 256 * (phy_port / nand) * 4
    row("lane", f"{lane:.1f} GB/s", f"16 KiB page in {page_beats:,} cycles")
    row("PHY word port", f"{phy_port:.1f} GB/s")
    row("NV-DDR3 1,600 MT/s", f"{nand:.1f} GB/s", f"{nand / phy_port * 5:.0f} words in 5 clk_q")
    row("four channels", f"{4 * nand:.1f} GB/s", f"{4 * nand / lane:.0%} of a lane")
    row("codeword at the NAND pace", f"{codeword_nand_cycles:,.0f} cycles")
    row("one channel, PHY bound", f"{8 * 256 * 4:,} + one codeword", "(one word per clk_q)")

    section("Refill deadline at the NAND pace (clk_core cycles)")
    deadline = codeword_nand_cycles
    memory = 100
    for ahead in range(4):
        read_free = 256 * ahead + 256
        program_fill = 225 + 256 + 256 * ahead
        row(f"{ahead} codewords ahead on the lane", f"read frees in {read_free}",
            f"program: M + L + {program_fill}", f"M + L <= {deadline - program_fill:.0f}")
    row("M in the bench", f"{memory} cycles of host memory and the AXI pipeline")


def cells(port_buffers):
    section("Cells by unit (plan, OPQ_DEPTH 8)")
    total = 0
    by_domain = {}
    for unit, (domain, count) in PLANNED_CELLS.items():
        row(unit, domain, f"{count:,}", widths=[24, 18, 8])
        total += count
        if unit.startswith("host_fifo"):
            by_domain["clk_h"] = by_domain.get("clk_h", 0) + count // 2
            by_domain["clk_core"] = by_domain.get("clk_core", 0) + count // 2
        elif domain != "all":
            by_domain[domain] = by_domain.get(domain, 0) + count
    row("total", "", f"{total:,}", widths=[24, 18, 8])

    section("Placed growth (cells)")
    cache_hold = (2 * CACHE_COUNT * CACHE_INPUTS, 5 * CACHE_COUNT * CACHE_INPUTS)
    buffer_hold = (0, 2 * BUFFER_COUNT * BUFFER_INPUTS)
    row("macro inputs", f"caches {CACHE_COUNT * CACHE_INPUTS:,}",
        f"buffers {BUFFER_COUNT * BUFFER_INPUTS:,}")
    row("cache hold, 2 to 5 each", f"{cache_hold[0]:,} to {cache_hold[1]:,}")
    row("buffer hold, 0 to 2 each", f"{buffer_hold[0]:,} to {buffer_hold[1]:,}")
    row("port buffers", f"{port_buffers:,}")
    growth = (cache_hold[0] + buffer_hold[0] + port_buffers,
              cache_hold[1] + buffer_hold[1] + port_buffers)
    row("growth before the tree", f"{growth[0]:,} to {growth[1]:,}")

    section("OPQ_DEPTH")
    row("depth", "synthesized", "placed, before the tree", widths=[8, 14, 24])
    best = None
    for depth in (4, 6, 8, 12, 16):
        synthesized = total + (depth - 8) * CELLS_PER_QUEUE_ENTRY
        placed = (synthesized + growth[0], synthesized + growth[1])
        row(depth, f"{synthesized:,}", f"{placed[0]:,} to {placed[1]:,}", widths=[8, 14, 24])
        distance = abs(sum(placed) / 2 - CELL_TARGET)
        if best is None or distance < best[1]:
            best = (depth, distance)
    row("nearest 50,000 on these figures", f"depth {best[0]}", widths=[34, 10])
    return by_domain


def scan(by_domain):
    section("Scan chains by domain (planned cells as the flop proxy)")
    chains = 16
    for depth in (4, 8, 16):
        counts = dict(by_domain)
        counts["clk_h"] += (depth - 8) * CELLS_PER_QUEUE_ENTRY
        allotted = {domain: 1 for domain in counts}
        while sum(allotted.values()) < chains:
            longest = max(counts, key=lambda domain: counts[domain] / allotted[domain])
            allotted[longest] += 1
        text = ", ".join(f"{domain} {allotted[domain]}" for domain in ("clk_h", "clk_core", "clk_q"))
        row(f"OPQ_DEPTH {depth}", text, widths=[14, 40])


def power(width, height):
    section("Power and IR (SS, 0.63 V)")
    supply = 0.63
    buffer_w, buffer_h = lef_size(BUFFER_MACRO)
    buffer_area = BUFFER_COUNT * buffer_w * buffer_h
    macro_mw = BUFFER_COUNT * 4.0 + CACHE_COUNT * 2.0
    row_mw = BUFFER_COUNT * 4.0
    total_mw = 100.0
    core_mm2 = width * height * 1e-6
    row("macros", f"{macro_mw:.0f} mW", "(4 mW per buffer, 2 per cache)")
    row("block estimate", f"{total_mw:.0f} mW", f"{total_mw / core_mm2 / 1000:.1f} W/mm2",
        f"{total_mw / supply:.0f} mA")
    row("buffer row", f"{row_mw:.0f} mW", f"{row_mw / (buffer_area * 1e-6) / 1000:.1f} W/mm2",
        f"{row_mw / supply:.1f} mA")
    row("2% of the supply", f"{0.02 * supply * 1000:.1f} mV", "per rail")
    m6_pitch = 5.4
    m8_pitch = m6_pitch * math.floor(17.0 / m6_pitch)
    density = row_mw / supply / (buffer_area * 1e-6) * 1e-6    # mA per um2
    row("M8 pitch, multiple of M6", f"{m8_pitch:.1f} um", f"(M6 stock pitch {m6_pitch} um)")
    row("row current per M8 strap", f"{density * m8_pitch * 1000:.0f} uA/um", "of strap length")


def main():
    geometry = outline()
    width = geometry["width"]
    height = geometry["height"]
    port_buffers = pins(width, height)
    fixed_paths()
    port_budgets()
    clocks(geometry)
    throughput()
    by_domain = cells(port_buffers)
    scan(by_domain)
    power(width, height)


if __name__ == "__main__":
    main()
