"""Hold buffers of a design by where their chains lead, what drives them and the step that added them.

Run as: openroad -python -exit -no_splash -no_init scripts/hold_chains.py 6_final.odb \
          [--stage "clock tree=4_1_cts.odb" ...] [--list buffers.csv]
A design or stage ending in .v is read as a netlist over the ASAP7 LEFs.
"""
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

from openroad import Design, Tech

# Same names and the same flop rule as scripts/cell_count.py
HOLD_NAME = re.compile(r"hold\d")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
BUFFERS = ("BUF", "HB")
FLOP_PINS = {"SI": "scan input", "D": "flop data input", "SE": "scan enable", "ENA": "clock gate enable"}

LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_64x256.lef"]


class ChainError(Exception):
    pass


def read_design(path, top):
    """The Tech and Design objects own the database, so the caller keeps both."""
    tech = Tech()
    if path.endswith(".odb"):
        design = Design(tech)
        design.readDb(path)
    else:
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        for lef in LEFS:
            tech.readLef(str(platform / lef))
        design = Design(tech)
        design.readVerilog(path)
        design.link(top)
    if design.getBlock() is None:
        raise ChainError(f"no block in {path}")
    return tech, design


def is_hold_buffer(inst):
    return HOLD_NAME.match(inst.getName()) is not None


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFERS)


def signal_iterms(inst, output):
    iterms = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal() if output else iterm.isInputSignal():
            iterms.append(iterm)
    return iterms


def buffer_net(inst, output):
    outputs = signal_iterms(inst, output=True)
    inputs = signal_iterms(inst, output=False)
    if len(outputs) != 1 or len(inputs) != 1:
        raise ChainError(f"{inst.getName()} ({inst.getMaster().getName()}) is not a buffer")
    net = (outputs if output else inputs)[0].getNet()
    if net is None:
        raise ChainError(f"{inst.getName()} has no net on its {'output' if output else 'input'}")
    return net


def load_kind(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return "macro input"
    if master.getName().startswith(SEQUENTIAL):
        pin = iterm.getMTerm().getName()
        return FLOP_PINS.get(pin, f"flop pin {pin}")
    return "logic"


class Chains:
    def __init__(self, block):
        self.buffers = [inst for inst in block.getInsts() if is_hold_buffer(inst)]
        self.destinations = {}
        self.length = {}
        self.open = set()

    def follow(self, inst):
        """Kinds of the pins that the buffers from inst end on, and the hold buffers on the way.
        Repair and port buffers are passed through like hold buffers."""
        name = inst.getName()
        if name in self.destinations:
            return self.destinations[name], self.length[name]
        if name in self.open:
            raise ChainError(f"{name} is on a loop of buffers")
        self.open.add(name)
        net = buffer_net(inst, output=True)
        kinds = set()
        below_depth = 0
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                kinds.add("output port")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if is_buffer(load):
                below, depth = self.follow(load)
                kinds |= below
                below_depth = max(below_depth, depth)
            else:
                kinds.add(load_kind(iterm))
        if not kinds:
            raise ChainError(f"{name} drives net {net.getName()} with no load")
        self.open.discard(name)
        self.destinations[name] = frozenset(kinds)
        self.length[name] = below_depth + is_hold_buffer(inst)
        return self.destinations[name], self.length[name]

    def head_driver(self, inst):
        """What drives the first hold buffer of a chain, seen through other
        buffers, or None for a hold buffer that another one drives."""
        net = buffer_net(inst, output=False)
        for _ in range(100):
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return "input port"
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                raise ChainError(f"net {net.getName()} has {len(drivers)} drivers")
            driver = drivers[0].getInst()
            if is_hold_buffer(driver):
                return None
            if driver.getMaster().isBlock():
                return "macro output"
            if driver.getMaster().getName().startswith(SEQUENTIAL):
                return "flop output"
            if not is_buffer(driver):
                return "logic"
            net = buffer_net(driver, output=False)
        raise ChainError(f"{inst.getName()} is driven through 100 buffers")


def label(kinds):
    return " and ".join(sorted(kinds))


def stage_names(stages, top):
    """Hold buffer names of each earlier stage, in the order given."""
    names = []
    for stage in stages:
        title, separator, path = stage.partition("=")
        if not separator or not title or not path:
            raise ChainError(f"--stage {stage}: give it as LABEL=PATH")
        tech, design = read_design(path, top)
        found = {inst.getName() for inst in design.getBlock().getInsts() if is_hold_buffer(inst)}
        names.append((title, found))
        del design, tech
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="routed database (.odb) or netlist (.v)")
    parser.add_argument("--top", default="jihlava_nfc")
    parser.add_argument("--stage", action="append", default=[],
                        help="LABEL=PATH of an earlier stage, oldest first; each buffer counts under the first that holds it")
    parser.add_argument("--list", help="write one row per hold buffer to this CSV file")
    args = parser.parse_args()

    try:
        stages = stage_names(args.stage, args.top)
        tech, design = read_design(args.design, args.top)
        chains = Chains(design.getBlock())
        if not chains.buffers:
            raise ChainError(f"no hold buffer in {args.design}")

        by_buffer = Counter()
        by_head = Counter()
        by_stage = Counter()
        head_count = 0
        rows = []
        for inst in chains.buffers:
            name = inst.getName()
            kinds, depth = chains.follow(inst)
            driver = chains.head_driver(inst)
            stage = next((title for title, found in stages if name in found), "final")
            by_buffer[label(kinds)] += 1
            by_stage[stage] += 1
            if driver is not None:
                head_count += 1
                by_head[(label(kinds), driver)] += 1
            rows.append((name, label(kinds), driver or "hold buffer", depth, stage))
    except ChainError as error:
        print(f"hold_chains.py: {error}")
        return 1

    if args.list:
        with open(args.list, "w") as listing:
            listing.write("buffer,leads_to,driven_by,depth,stage\n")
            for row in rows:
                listing.write(",".join(str(field) for field in row) + "\n")

    total = len(chains.buffers)
    print(f"{total} hold buffers in {head_count} chains, longest {max(chains.length.values())}")
    print()
    print(f"  {'the buffer leads to':48} {'buffers':>8}")
    for kinds, count in by_buffer.most_common():
        print(f"  {kinds:48} {count:8d}")
    print(f"  {'total':48} {total:8d}")
    print()
    print(f"  {'the chain leads to':48} {'driven by':14} {'chains':>8}")
    for (kinds, driver), count in sorted(by_head.items(), key=lambda item: -item[1]):
        print(f"  {kinds:48} {driver:14} {count:8d}")
    print(f"  {'total':48} {'':14} {head_count:8d}")

    if stages:
        print()
        print(f"  {'first seen in':48} {'buffers':>8}")
        for title in [title for title, _ in stages] + ["final"]:
            print(f"  {title:48} {by_stage[title]:8d}")
        final_names = {inst.getName() for inst in chains.buffers}
        for title, found in stages:
            removed = len(found - final_names)
            if removed:
                print(f"  {removed} hold buffers of {title} are gone from the design")
    return 0


if __name__ == "__main__":
    sys.exit(main())
