"""Cells of a database by unit, from the instance names.

Run as: openroad -python -exit scripts/unit_cells.py DATABASE.odb
A flat netlist keeps the unit prefix on registers only, so combinational
cells and the cells that the flow adds (port buffers, repair buffers, tree,
taps, fill) are counted by their own name prefix.
"""
import re
import sys
from collections import Counter

import odb

UNITS = [
    ("clock_reset", r"u_clock_reset\b"),
    ("ahb_regs", r"u_ahb_regs\b"),
    ("descriptor_cache x4", r"u_descriptor_engine\W+g_channel\W+\d\W+\.?u_cache\b"),
    ("descriptor_engine", r"u_descriptor_engine\b"),
    ("axi_master", r"u_axi_master\b"),
    ("scatter_gather", r"u_scatter_gather\b"),
    ("host_fifo x2", r"u_host_fifo_to_(core|host)\b"),
    ("operation_queue x4", r"gen_channel\W+\d\W+\.?u_operation_queue\b"),
    ("cycle_generator x4", r"gen_channel\W+\d\W+\.?u_cycle_generator\b"),
    ("page_buffer x4", r"gen_channel\W+\d\W+\.?u_page_buffer\b"),
    ("sector_framer", r"u_sector_framer\b"),
]


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name.lstrip("\\")):
            return unit
    prefix = re.match(r"[A-Za-z_]+", name.lstrip("\\"))
    return "flow: " + (prefix.group(0) if prefix else name)


if len(sys.argv) != 2:
    sys.exit("usage: unit_cells.py DATABASE.odb")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

counts = Counter()
flops = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    unit = unit_of(inst.getName())
    counts[unit] += 1
    if master.isSequential():
        flops[unit] += 1

if not counts:
    sys.exit("no cells in " + sys.argv[1])

total_cells = sum(counts.values())
total_flops = sum(flops.values())
print(f"{'unit':32} {'cells':>8} {'flops':>8}")
for unit, _ in UNITS:
    print(f"{unit:32} {counts.pop(unit, 0):8} {flops.pop(unit, 0):8}")
for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"{unit:32} {count:8} {flops[unit]:8}")
print(f"{'total':32} {total_cells:8} {total_flops:8}")
