"""Cells of a flat netlist by unit and by the flow step that added them."""
import argparse
import re
import sys
from collections import Counter

CELL_LINE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+(\\\S+|\w[\w\[\]]*)\s*\(")

UNITS = [
    ("clock_reset", r"u_clock_reset\."),
    ("ahb_regs", r"u_ahb_regs\."),
    ("descriptor_engine with caches", r"u_descriptor_engine\."),
    ("axi_master", r"u_axi_master\."),
    ("scatter_gather", r"u_scatter_gather\."),
    ("host_fifo x2", r"u_host_fifo_to_(host|core)\."),
    ("operation_queue x4", r"gen_channel\[\d\]\.u_operation_queue\."),
    ("cycle_generator x4", r"gen_channel\[\d\]\.u_cycle_generator\."),
    ("page_buffer x4", r"gen_channel\[\d\]\.u_page_buffer\."),
    ("sector_framer", r"u_sector_framer\."),
]

# Names that the flow gives to the cells it adds
ADDED = [
    ("clock tree", r"(clkbuf|clkload|clkroot|clksram|clkpad|clkscan|delaybuf|clk)_?"),
    ("hold buffers", r"hold\d"),
    ("port buffers", r"(input|output)\d"),
    ("repair buffers", r"(rebuffer|split|wire|max_cap|max_length|place|load_slew|fanout|gate)\d"),
    ("taps and ties", r"(TAP_|PHY_|tie|.*_\d+$)"),
]


def read_cells(path):
    cells = []
    with open(path) as netlist:
        for line in netlist:
            match = CELL_LINE.match(line)
            if match:
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    if not cells:
        sys.exit(f"cell_count.py: no cell found in {path}")
    return cells


def classify(master, name):
    if master.startswith("fakeram"):
        return "SRAM macros", False
    sequential = master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit, sequential
    if re.match(r"_\d+_$", name):
        return "synthesized logic, flat", sequential
    for kind, pattern in ADDED:
        if re.match(pattern, name):
            return kind, sequential
    return "other", sequential


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.netlist:
        cells = read_cells(path)
        total, flops = Counter(), Counter()
        for master, name in cells:
            group, sequential = classify(master, name)
            total[group] += 1
            flops[group] += sequential
        print(f"{path}: {len(cells)} cells, {sum(flops.values())} flops and latches")
        print(f"  {'group':32} {'cells':>8} {'flops':>8}")
        for group, count in total.most_common():
            print(f"  {group:32} {count:8d} {flops[group]:8d}")
        if total["other"]:
            print(f"  cell_count.py: {total['other']} cells of no known group")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
