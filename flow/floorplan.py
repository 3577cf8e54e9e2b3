import math
import os
import re
import sys

import odb
from openroad import Design, Tech

# TARGETS
UTILIZATION = 0.53
ASPECT = 2.0                  # width over height, long edges north and south
CORE_MARGIN = 2.16            # um, eight rows, room for the edge pins
FROZEN_CORE = (284.148, 141.75)   # um, die 288.468 x 146.07

# MACRO SPACING
# Every macro gets a keep-out of four rows on each side. The pin edge of each
# page buffer pair faces a shared channel that holds the wrapper's port
# registers and the hold buffers of the macro inputs (up to five on each of 274
# inputs per pair, about 220 um2 along the 42 um edge).
HALO = 1.08
BUFFER_CHANNEL = 10.8
PAIR_GAP = 5.4
CACHE_CHANNEL = 16.2          # 521 pins on a 46.8 um edge, four times as dense
FRAMER_GAP = 45.36            # 1,134 um2 of framer cells at 60% over the row height
ROW_TO_CACHES = 2.16          # the two halos between the row and the caches
SELECT_REACH = 110.0          # longest distance from the row center to a pin channel
PIN_MARGIN = 4.0              # um between a pin region and a macro beside the edge


def fail(message):
    print(f"[ERROR] floorplan.py: {message}", flush=True)
    sys.exit(1)


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


# LOAD
results = os.environ["RESULTS_DIR"]
database = os.path.join(results, "2_1_floorplan.odb")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def tcl(command):
    print(command, flush=True)
    design.evalTclString(command)


site = None
for row in block.getRows():
    site = row.getSite()
    break
if site is None:
    fail("the first floorplan has no rows")
site_width = um(site.getWidth())
row_height = um(site.getHeight())

# AREA
cell_area = 0.0
macro_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
        macros.append(inst)
    else:
        cell_area += area

# The outline is frozen with the RTL, at the core that the netlist of run
# full-1 gives at UTILIZATION and ASPECT, since a die sized afresh from each
# netlist can miss the frozen die area (four sites wider in run full-5).
core_width = FROZEN_CORE[0]
core_height = FROZEN_CORE[1]
if abs(snap(core_width, site_width) - core_width) > 1e-6 or abs(snap(core_height, row_height) - core_height) > 1e-6:
    fail(f"frozen core {core_width} x {core_height} um is off the site grid")
die_width = core_width + 2 * CORE_MARGIN
die_height = core_height + 2 * CORE_MARGIN
print(f"floorplan.py: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"core {core_width:.3f} x {core_height:.3f} um, "
      f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%", flush=True)

tcl(f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{CORE_MARGIN} {CORE_MARGIN} {CORE_MARGIN + core_width:.3f} "
    f"{CORE_MARGIN + core_height:.3f}}} -site {site.getName()}")
tcl("source $::env(MAKE_TRACKS)")

# Tie cells that the first step placed beside their loads would now lie
# outside the rows. Global placement places every cell afresh.
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        inst.setPlacementStatus("UNPLACED")

core = block.getCoreArea()
x0, y0, x1, y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
middle_x = (x0 + x1) / 2

# MACROS BY QUERY
# A page buffer's channel is the index of its page_buffer instance, and its
# two macros are taken in name order.
buffers = {}
caches = []
for inst in macros:
    master = inst.getMaster().getName()
    name = inst.getName().replace("\\", "")
    if master == "fakeram_256x64":
        channel = re.search(r"u_page_buffer_(\d)|\[(\d)\]\.u_page_buffer", name)
        if not channel:
            fail(f"page buffer {name} names no channel")
        buffers.setdefault(int(channel.group(1) or channel.group(2)), []).append(inst)
    elif master == "fakeram7_64x256":
        caches.append(inst)
    else:
        fail(f"unplanned macro {name} ({master})")
caches.sort(key=lambda inst: inst.getName())
for pair in buffers.values():
    pair.sort(key=lambda inst: inst.getName())
if sorted(buffers) != [0, 1, 2, 3] or any(len(pair) != 2 for pair in buffers.values()) or len(caches) != 4:
    fail("expected two page buffers on each of channels 0 to 3 and 4 descriptor caches")


def place(inst, x, y, orientation):
    # place_macro puts the pins on their tracks, which may move the macro by
    # part of a track. It is stepped back inside the core when that happens.
    for step in range(4):
        inst.setPlacementStatus("UNPLACED")
        tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
            f"-orientation {orientation}")
        box = inst.getBBox()
        if not inst.isPlaced() or abs(um(box.xMin()) - x) > 1 or abs(um(box.yMin()) - y) > 1:
            fail(f"place_macro did not place {inst.getName()}")
        if box.xMax() > core.xMax():
            x -= um(box.xMax() - core.xMax())
        elif box.yMax() > core.yMax():
            y -= um(box.yMax() - core.yMax())
        else:
            inst.setPlacementStatus("FIRM")
            return
    fail(f"{inst.getName()} cannot be placed inside the core")


def soft_blockage(x_low, y_low, x_high, y_high):
    blockage = odb.dbBlockage_create(block, to_dbu(x_low), to_dbu(y_low), to_dbu(x_high), to_dbu(y_high))
    blockage.setSoft()


# DESCRIPTOR CACHES
# Two at each end of the north band, flush with the north edge. The fakeram
# pins are on the west edge in R0 with the clock pin at the north end. R180
# turns the pins east and MX keeps them west, and both put the clock pin at
# the south end, nearer the clock root.
cache_master = caches[0].getMaster()
cache_width = um(cache_master.getWidth())
cache_height = um(cache_master.getHeight())
cache_y = y1 - cache_height
cache_x = [
    x0,
    x0 + cache_width + CACHE_CHANNEL,
    x1 - 2 * cache_width - CACHE_CHANNEL,
    x1 - cache_width,
]
for index, inst in enumerate(caches):
    place(inst, snap(cache_x[index], site_width), cache_y, "R180" if index < 2 else "MX")

# The channel between the two caches of each end is kept free of logic that
# does not serve the outer cache.
soft_blockage(x0 + cache_width + HALO, cache_y, x0 + cache_width + CACHE_CHANNEL - HALO, y1)
soft_blockage(x1 - cache_width - CACHE_CHANNEL + HALO, cache_y, x1 - cache_width - HALO, y1)

# PAGE BUFFER ROW
# One row in PHY order west to east, just below the caches. In each pair the
# first macro turns its pins east and the second west, so both pin edges face
# the pair's channel. The pairs close up on the framer gap at the row center.
buffer_master = buffers[0][0].getMaster()
buffer_width = um(buffer_master.getWidth())
buffer_height = um(buffer_master.getHeight())
pair_width = 2 * buffer_width + BUFFER_CHANNEL
row_end = (core_width - 4 * pair_width - 2 * PAIR_GAP - FRAMER_GAP) / 2
if row_end < HALO:
    fail(f"the core is {core_width:.1f} um wide, too narrow for the page buffer row")
reach = FRAMER_GAP / 2 + pair_width + PAIR_GAP + pair_width / 2
if reach > SELECT_REACH:
    fail(f"the outer pin channels are {reach:.1f} um from the row center")

row_y = snap(cache_y - ROW_TO_CACHES - buffer_height - y0, row_height) + y0
pair_x = [
    middle_x - FRAMER_GAP / 2 - 2 * pair_width - PAIR_GAP,
    middle_x - FRAMER_GAP / 2 - pair_width,
    middle_x + FRAMER_GAP / 2,
    middle_x + FRAMER_GAP / 2 + pair_width + PAIR_GAP,
]
for channel, left in enumerate(pair_x):
    left = snap(left, site_width)
    place(buffers[channel][0], left, row_y, "R180")
    place(buffers[channel][1], left + buffer_width + BUFFER_CHANNEL, row_y, "MX")
    # Logic crowding the channel mouths overflows global routing there.
    soft_blockage(left + buffer_width + HALO, row_y,
                  left + buffer_width + BUFFER_CHANNEL - HALO, row_y + buffer_height)
print(f"floorplan.py: row at {row_y:.2f} um, {row_end:.2f} um free at each end, "
      f"outer channel {reach:.1f} um from the row center", flush=True)

for inst in macros:
    odb.dbBox_create(inst, to_dbu(HALO), to_dbu(HALO), to_dbu(HALO), to_dbu(HALO))
tcl(f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO}")

# PIN REGIONS BY QUERY
# The regions are kept in the database. The flow's pin placement honors them
# once the power grid exists, so that no pin lands on a strap.
names = sorted(bterm.getName() for bterm in block.getBTerms())


def matching(pattern):
    return [name for name in names if re.fullmatch(pattern, name)]


def constrain(pins, edge, low, high):
    if not pins:
        fail(f"no pins for the {edge} region {low:.1f}-{high:.1f}")
    tcl(f"set_io_pin_constraint -region {edge}:{low:.2f}-{high:.2f} -pin_names {{{' '.join(pins)}}}")
    return pins


constrained = []

# South: each PHY under its slice, the clocks between channels 1 and 2.
clock_window = 3.0
slice_width = (middle_x - clock_window - x0) / 2
for channel in range(4):
    if channel < 2:
        low = x0 + channel * slice_width
    else:
        low = middle_x + clock_window + (channel - 2) * slice_width
    constrained += constrain(matching(rf"phy{channel}_.*"), "bottom", low + 1, low + slice_width - 1)
constrained += constrain(matching(r"clk_core|scan_clk"), "bottom", middle_x - clock_window, middle_x + clock_window)

# North: AXI west of the AHB slave and the interrupts, over the whole edge,
# since the caches block M4 and below only.
axi = matching(r"m_axi_.*")
ahb = matching(r"ahb_.*|irq.*")
split = x0 + (x1 - x0) * len(axi) / (len(axi) + len(ahb))
constrained += constrain(axi, "top", x0 + PIN_MARGIN, split)
constrained += constrain(ahb, "top", split, x1 - PIN_MARGIN)

# East and west, centered on the buffer row and clear of the caches.
side_middle = row_y + buffer_height / 2
side_reach = min(side_middle - y0, cache_y - PIN_MARGIN - side_middle)
constrained += constrain(matching(r"codec_.*"), "right", side_middle - side_reach, side_middle + side_reach)
constrained += constrain(matching(r"rst_.*|clk_div_sync|scan_mode|scan_en|scan_in.*|scan_out.*"),
                         "left", side_middle - side_reach, side_middle + side_reach)

missing = sorted(set(names) - set(constrained))
if missing:
    fail(f"{len(missing)} ports have no region: {missing[:10]}")

design.writeDb(database)
