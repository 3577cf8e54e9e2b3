#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

CHAINS = 16
SIGNAL_LAYERS = ("M2", "M7")      # M1 carries the rails, M8 and M9 only the grid
POWER_LAYERS = ("M8", "M9")

# The floorplan script freezes the core at the size that its utilization gives
# for the netlist of run full-1. By global placement, timing-driven placement
# has removed the synthesis buffers and one buffer has been added at every
# switching port, and the core lies on whole rows and sites. A placed figure
# more than 2 points away means the netlist differs from the one the core was
# sized for.
UTILIZATION_TOLERANCE_PCT = 2.0

PIN_SIDES = [
    (r"m_axi_.*|ahb_.*|irq.*", "north"),
    (r"codec_.*", "east"),
    (r"phy\d_.*|clk_core|scan_clk", "south"),
    (r"rst_.*|clk_div_sync|scan_.*", "west"),
]

failures = []


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def settings(path, names):
    if not path.is_file():
        fail(f"{path} does not exist")
    found = {}
    for name in names:
        match = re.search(rf"^(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", path.read_text(), re.M)
        if not match:
            fail(f"{path} does not set {name}")
        found[name] = match.group(1)
    return found


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        if not args.odb.is_file():
            fail(f"{args.odb} does not exist")
        odb.read_db(db, str(args.odb))
    else:
        if not args.def_file.is_file():
            fail(f"{args.def_file} does not exist")
        lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = [lef / "asap7_tech_1x_201209.lef"] + [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs += [lef / "fakeram_256x64.lef", lef / "fakeram7_64x256.lef"]
        for path in lefs:
            if not path.is_file():
                fail(f"LEF {path} does not exist")
            odb.read_lef(db, str(path))
        if odb.read_def(db.getTech(), str(args.def_file)) is None:
            fail(f"cannot read {args.def_file}")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail("the database holds no block")
    return block


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def pin_side(inst):
    """Edge of a macro that holds its signal pins, from the placed pin shapes."""
    xs = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in inst.getITerms()
          if iterm.getSigType() == "SIGNAL"]
    box = inst.getBBox()
    if not xs:
        return None
    return "east" if sum(xs) / len(xs) > (box.xMin() + box.xMax()) / 2 else "west"


def check_utilization(block, dbu, target, judged):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE", "BLOCK"):
            area += master.getWidth() * master.getHeight() / dbu / dbu
    figure = 100 * area / core_area
    if not judged:
        print(f"utilization: {figure:.2f}% of {core_area:.0f} um2 (the {target:.0f}% target is the starting figure)")
        return
    print(f"utilization: {figure:.2f}% of {core_area:.0f} um2 (target {target:.0f}%, tolerance {UTILIZATION_TOLERANCE_PCT} points)")
    check(abs(figure - target) <= UTILIZATION_TOLERANCE_PCT, f"utilization {figure:.2f}% is not within "
          f"{UTILIZATION_TOLERANCE_PCT} points of {target:.0f}%")


def check_macros(block, dbu, halo, buffer_channel, cache_channel):
    core = box_um(block.getCoreArea(), dbu)
    middle = (core[0] + core[2]) / 2
    buffers, caches = {}, []
    for inst in block.getInsts():
        name, master = inst.getName(), inst.getMaster().getName()
        if master == "fakeram_256x64":
            # The channel and the bank are the first two indices in the path.
            indices = re.findall(r"(?:\[|_)(\d+)\\?\]?(?=\.|$)", name)
            if check(len(indices) >= 2, f"page buffer {name} has no channel and bank in its name"):
                buffers[(int(indices[0]), int(indices[1]))] = inst
        elif master == "fakeram7_64x256":
            caches.append(inst)
        elif inst.getMaster().isBlock():
            check(False, f"unplanned macro {name} ({master})")
    if not check(sorted(buffers) == [(c, b) for c in range(4) for b in range(2)] and len(caches) == 4,
                 f"expected 8 page buffers and 4 descriptor caches, found {len(buffers)} and {len(caches)}"):
        return
    for inst in list(buffers.values()) + caches:
        check(inst.isPlaced(), f"{inst.getName()} is not placed")

    # Halos
    for inst in list(buffers.values()) + caches:
        box = inst.getHalo()
        sides = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu) if box else None
        check(sides and all(abs(side - halo) < 0.002 for side in sides),
              f"{inst.getName()} has halo {sides}, the floorplan sets {halo} um on each side")

    soft = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if blockage.isSoft()]

    # place_macro moves a macro onto its pin tracks, so an edge may be off by
    # less than a site across or a row up, which leaves no room for a cell.
    rows = block.getRows()
    if not check(rows, "the design has no rows"):
        return
    site_width = rows[0].getSite().getWidth() / dbu + 0.001
    row_height = rows[0].getSite().getHeight() / dbu

    def channel_blocked(x_low, x_high, y_low, y_high, what):
        check(any(abs(b[0] - x_low) < site_width and abs(b[2] - x_high) < site_width and b[1] <= y_low + row_height
                  and b[3] >= y_high - row_height for b in soft), f"no soft blockage over the {what}")

    # Page buffer pairs
    previous = None
    row = {round(inst.getBBox().yMin() / dbu, 3) for inst in buffers.values()}
    check(len(row) == 1, f"the page buffers are not in one row (bottom edges {sorted(row)})")
    for channel in range(4):
        left, right = sorted((buffers[(channel, 0)], buffers[(channel, 1)]), key=lambda inst: inst.getBBox().xMin())
        left_box, right_box = box_um(left.getBBox(), dbu), box_um(right.getBBox(), dbu)
        check(pin_side(left) == "east" and pin_side(right) == "west",
              f"channel {channel}: the page buffer pins do not face each other "
              f"({left.getName()} {left.getOrient()}, {right.getName()} {right.getOrient()})")
        check({left.getOrient(), right.getOrient()} in ({"R0", "MY"}, {"MX", "R180"}),
              f"channel {channel}: {left.getOrient()} and {right.getOrient()} are not a mirrored pair")
        gap = right_box[0] - left_box[2]
        check(abs(gap - buffer_channel) < site_width, f"channel {channel}: pin channel {gap:.2f} um, the floorplan sets {buffer_channel}")
        channel_blocked(left_box[2] + halo, right_box[0] - halo, left_box[1], left_box[3], f"pin channel of page buffer pair {channel}")
        check(previous is None or left_box[0] > previous, f"page buffer pair {channel} is not east of pair {channel - 1}")
        previous = right_box[2]

    # Descriptor caches
    caches.sort(key=lambda inst: inst.getBBox().xMin())
    for index, inst in enumerate(caches):
        box = box_um(inst.getBBox(), dbu)
        check(core[3] - row_height < box[3] <= core[3], f"{inst.getName()} is not flush with the north edge of the core")
        toward = "east" if (box[0] + box[2]) / 2 < middle else "west"
        check(pin_side(inst) == toward, f"{inst.getName()} pins face {pin_side(inst)}, not the center")
        check((index < 2) == ((box[0] + box[2]) / 2 < middle), f"{inst.getName()} is not one of two caches at its end")
    for first, second in ((caches[0], caches[1]), (caches[2], caches[3])):
        a, b = box_um(first.getBBox(), dbu), box_um(second.getBBox(), dbu)
        check(abs(b[0] - a[2] - cache_channel) < site_width, f"cache channel {b[0] - a[2]:.2f} um, the floorplan sets {cache_channel}")
        channel_blocked(a[2] + halo, b[0] - halo, a[1], core[3], f"channel between {first.getName()} and {second.getName()}")

    # Rows stay out of every halo
    for row in block.getRows():
        r = box_um(row.getBBox(), dbu)
        for inst in list(buffers.values()) + caches:
            m = box_um(inst.getBBox(), dbu)
            overlap = r[0] < m[2] + halo - 0.001 and r[2] > m[0] - halo + 0.001 and r[1] < m[3] + halo - 0.001 and r[3] > m[1] - halo + 0.001
            check(not overlap, f"row {row.getName()} enters the keep-out of {inst.getName()}")
    print(f"macros: 8 page buffers, 4 descriptor caches, {len(soft)} soft blockages")


def check_pins(block, dbu):
    die = box_um(block.getDieArea(), dbu)
    where = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue                    # supply pins lie on the M9 straps
        name = bterm.getName()
        pins = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() not in ("NONE", "UNPLACED")]
        if not check(pins, f"port {name} is not placed"):
            continue
        box = box_um(pins[0].getBBox(), dbu)
        sides = [side for side, hit in (("north", abs(box[3] - die[3]) < 0.01), ("south", abs(box[1] - die[1]) < 0.01),
                                        ("east", abs(box[2] - die[2]) < 0.01), ("west", abs(box[0] - die[0]) < 0.01)) if hit]
        rule = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if not check(rule, f"port {name} has no side in the plan"):
            continue
        check(rule in sides, f"port {name} is on the {'/'.join(sides) or 'inside'} edge, the plan puts it {rule}")
        where[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    spans = {}
    for channel in range(4):
        xs = [x for name, (x, _) in where.items() if name.startswith(f"phy{channel}_")]
        if check(xs, f"no pins of phy{channel}"):
            spans[channel] = (min(xs), max(xs))
    if len(spans) == 4:
        for channel in range(3):
            check(spans[channel][1] < spans[channel + 1][0], f"phy{channel} pins are not all west of phy{channel + 1}")
        for name in ("clk_core", "scan_clk"):
            if name in where:
                check(spans[1][1] < where[name][0] < spans[2][0], f"{name} is not between the phy1 and phy2 pins")
    print(f"pins: {len(where)} ports on their edges")


def clock_root(iterm):
    inverted = False
    for _ in range(200):
        net = iterm.getNet()
        if net is None:
            return None
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return (net.getName(), inverted)
        master = driver.getInst().getMaster().getName()
        if re.match(r"BUF|HB|INV", master):
            iterm = driver.getInst().findITerm("A")
            inverted ^= master.startswith("INV")
        elif master.startswith("ICG"):
            iterm = driver.getInst().findITerm("CLK")
        else:
            return (net.getName(), inverted)
    return None


def next_links(net):
    """SI pins and scan output ports that a net reaches through buffers and inverters."""
    found, seen, nets = [], set(), [net]
    while nets:
        current = nets.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        found += [("port", bterm.getName()) for bterm in current.getBTerms() if bterm.getName().startswith("scan_out[")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", inst))
            elif re.match(r"BUF|HB|INV", master) and inst.findITerm("Y").getNet():
                nets.append(inst.findITerm("Y").getNet())
    return found


def name_of(item):
    return item if isinstance(item, str) else item.getName()


def check_chains(block):
    if not check(block.findNet("scan_si_low") is None, "the scan chains are not stitched (net scan_si_low is still there)"):
        return
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    if not check(flops, "the design has no scan flops"):
        return
    stitched, lengths = set(), []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if not check(port and port.getNet(), f"scan_in[{index}] is missing or unconnected"):
            continue
        links, chain, domains = next_links(port.getNet()), [], set()
        while len(links) == 1 and links[0][0] == "flop" and len(chain) <= len(flops):
            flop = links[0][1]
            chain.append(flop)
            domains.add(clock_root(flop.findITerm("CLK")))
            net = flop.findITerm("QN").getNet()
            links = next_links(net) if net else []
        if not check(links == [("port", f"scan_out[{index}]")],
                     f"chain {index} breaks after {len(chain)} flops (next: {[name_of(link[1]) for link in links][:4]})"):
            continue
        check(len(domains) == 1 and None not in domains, f"chain {index} spans clocks {sorted(map(str, domains))}")
        last_net = chain[-1].findITerm("QN").getNet() if chain else None
        feeds = [t for t in (last_net.getITerms() if last_net else []) if t.getMTerm().getName() == "D"
                 and t.getInst().getMaster().getName().startswith("DFF")]
        check(not feeds, f"chain {index} ends on a flop that feeds {feeds[0].getInst().getName() if feeds else ''}")
        names = {flop.getName() for flop in chain}
        check(not names & stitched, f"chain {index} shares flops with another chain")
        stitched |= names
        lengths.append(len(chain))
    check(block.findBTerm(f"scan_in[{CHAINS}]") is None, f"there are more than {CHAINS} scan inputs")
    check(stitched == flops, f"{len(flops - stitched)} scan flops are in no chain")
    if lengths:
        print(f"chains: {len(lengths)} traced, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")


def check_layers(block, config):
    tech = block.getTech()
    levels = {}
    for name in SIGNAL_LAYERS + POWER_LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            fail(f"the technology has no layer {name}")
        levels[name] = layer.getRoutingLevel()
    check(config["MIN_ROUTING_LAYER"] == SIGNAL_LAYERS[0] and config["MAX_ROUTING_LAYER"] == SIGNAL_LAYERS[1],
          f"the flow routes signals on {config['MIN_ROUTING_LAYER']} to {config['MAX_ROUTING_LAYER']}, "
          f"the plan on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    low, high = levels[SIGNAL_LAYERS[0]], levels[SIGNAL_LAYERS[1]]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                check(low <= level <= high, f"port {bterm.getName()} has a pin on {box.getTechLayer().getName()}")
    power_layers = set()
    for net in block.getNets():
        power = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > high:
                    check(power, f"signal net {net.getName()} has a special wire on {layer.getName()}")
                    power_layers.add(layer.getName())
        wire = net.getWire()
        if wire is not None and not power:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            operation = decoder.next()
            while operation != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                check(layer is None or layer.getRoutingLevel() <= high, f"net {net.getName()} is routed on {layer.getName()}")
                operation = decoder.next()
    check(set(POWER_LAYERS) <= power_layers, f"the grid has straps on {sorted(power_layers)}, the plan on M8 and M9")
    print(f"layers: signals {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}, grid above on {sorted(power_layers)}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path)
    source.add_argument("--def", dest="def_file", type=Path, help="DEF, read with the kit's LEFs")
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
    parser.add_argument("--floorplan", type=Path, default=Path("flow/floorplan.py"))
    parser.add_argument("--routed", action="store_true",
                        help="a database after the tree: utilization is printed, not judged")
    args = parser.parse_args()

    config = settings(args.config, ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"))
    plan = {name: float(value) for name, value in
            settings(args.floorplan, ("UTILIZATION", "HALO", "BUFFER_CHANNEL", "CACHE_CHANNEL")).items()}
    block = load(args)
    dbu = block.getDbUnitsPerMicron()

    check_utilization(block, dbu, 100 * plan["UTILIZATION"], not args.routed)
    check_macros(block, dbu, plan["HALO"], plan["BUFFER_CHANNEL"], plan["CACHE_CHANNEL"])
    check_pins(block, dbu)
    check_chains(block)
    check_layers(block, config)

    for message in failures:
        print(f"MISS: {message}")
    print(f"FAIL: {len(failures)} misses" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    if odb is None:
        if shutil.which("openroad") is None:
            fail("openroad is not installed")
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__] + sys.argv[1:])
    sys.exit(main())
