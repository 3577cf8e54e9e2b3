"""Cells and flops by unit, from the statistics of a hierarchical synthesis.

The flow's synthesis is flat, so its netlist names the unit of each flop but
not of the logic. `make unit-cells` runs the same synthesis with the hierarchy
kept (SYNTH_HIERARCHICAL), and this script sums each module's own cells under
the unit that its instance path names. Keeping the hierarchy stops some
optimization across unit boundaries, so the total is somewhat higher than the
flat one; the script prints both totals of the statistics it reads.

Usage: python3 scripts/unit_stat.py SYNTH_STAT.txt [--csv FILE]
"""
import argparse
import re
import sys
from collections import Counter

UNITS = [
    ("clock_reset", r"jihlava_nfc\.u_clock_reset\b"),
    ("ahb_regs", r"jihlava_nfc\.u_ahb_regs\b"),
    ("descriptor_cache x4", r"jihlava_nfc\.u_descriptor_engine\.g_channel\[\d\]\.u_cache\b"),
    ("descriptor_engine", r"jihlava_nfc\.u_descriptor_engine\b"),
    ("axi_master", r"jihlava_nfc\.u_axi_master\b"),
    ("scatter_gather", r"jihlava_nfc\.u_scatter_gather\b"),
    ("host_fifo x2", r"jihlava_nfc\.u_host_fifo_to_(core|host)\b"),
    ("operation_queue x4", r"jihlava_nfc\.gen_channel\[\d\]\.u_operation_queue\b"),
    ("cycle_generator x4", r"jihlava_nfc\.gen_channel\[\d\]\.u_cycle_generator\b"),
    ("page_buffer x4", r"jihlava_nfc\.gen_channel\[\d\]\.u_page_buffer\b"),
    ("sector_framer", r"jihlava_nfc\.u_sector_framer\b"),
    ("top level", r"jihlava_nfc$"),
]

HEADER = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+\S+ cells$")
CELL_ROW = re.compile(r"^\s+(\d+)\s+\S+\s+(\w+)$")
TOTAL = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fakeram")


def unit_of(path):
    for unit, pattern in UNITS:
        if re.match(pattern, path):
            return unit
    return None


def read_stat(lines):
    """Return {module path: (cells, flops, macros)} and the hierarchy total."""
    modules = {}
    current = None
    in_hierarchy = False
    total = None
    for line in lines:
        line = line.rstrip("\n")
        header = HEADER.match(line)
        if header:
            name = header.group(1)
            in_hierarchy = name == "design hierarchy"
            current = None if in_hierarchy else name.split("$", 1)[-1]
            if current is not None:
                if current in modules:
                    raise ValueError(f"module {current} appears twice")
                modules[current] = [None, 0, 0]
            continue
        if in_hierarchy:
            match = TOTAL.match(line)
            if match and total is None and match.group(2) == "jihlava_nfc":
                total = int(match.group(1))
            continue
        if current is None:
            continue
        if re.match(r"^\s+\d+\s+-\s+submodules$", line) and modules[current][0] is None:
            modules[current][0] = 0  # a wrapper with no cells of its own
            continue
        cells = CELLS.match(line)
        if cells:
            modules[current][0] = int(cells.group(1))
            continue
        row = CELL_ROW.match(line)
        if row and modules[current][0] is not None:
            if SEQUENTIAL.match(row.group(2)):
                modules[current][1] += int(row.group(1))
            elif MACRO.match(row.group(2)):
                modules[current][2] += int(row.group(1))
    return modules, total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stat")
    parser.add_argument("--csv")
    args = parser.parse_args()

    with open(args.stat) as stat:
        modules, total = read_stat(stat)
    if not modules:
        sys.exit(f"unit_stat.py: no module statistics in {args.stat}")
    if total is None:
        sys.exit(f"unit_stat.py: no design hierarchy total in {args.stat}")
    missing = [path for path, (cells, _, _) in modules.items() if cells is None]
    if missing:
        sys.exit(f"unit_stat.py: no cell count for {', '.join(missing)}")

    cells = Counter()
    flops = Counter()
    macros = Counter()
    for path, (count, flop_count, macro_count) in modules.items():
        unit = unit_of(path)
        if unit is None:
            sys.exit(f"unit_stat.py: module path {path} belongs to no unit")
        cells[unit] += count
        flops[unit] += flop_count
        macros[unit] += macro_count

    summed = sum(cells.values())
    if summed != total:
        sys.exit(f"unit_stat.py: units sum to {summed} cells, the hierarchy total is {total}")

    print(f"{'unit':24} {'cells':>8} {'flops':>8} {'macros':>7}")
    rows = [unit for unit, _ in UNITS if cells[unit] or macros[unit]]
    for unit in rows:
        print(f"{unit:24} {cells[unit]:8d} {flops[unit]:8d} {macros[unit]:7d}")
    print(f"{'total':24} {summed:8d} {sum(flops.values()):8d} {sum(macros.values()):7d}")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("unit,cells,flops,macros\n")
            for unit in rows:
                out.write(f"{unit},{cells[unit]},{flops[unit]},{macros[unit]}\n")
            out.write(f"total,{summed},{sum(flops.values())},{sum(macros.values())}\n")


if __name__ == "__main__":
    main()
