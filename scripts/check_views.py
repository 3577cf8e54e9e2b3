#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def expand(name, first, last):
    return [f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]


# NETLIST
def netlist_ports(path, design):
    text = path.read_text()
    match = re.search(rf"^module\s+{re.escape(design)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module {design}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                fail(f"{path}: cannot parse the port declaration of '{name}'")
            bits = expand(name, int(high), int(low)) if high else [name]
            for bit in bits:
                ports[bit] = direction
    if not ports:
        fail(f"{path}: module {design} declares no ports")
    return ports


# LEF
def lef_pins(path, design):
    text = path.read_text()
    match = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path}: no MACRO {design}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)\s*;", body)
        if use and use.group(1) in SUPPLY_USES:
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)\s*;", body)
        if not direction:
            fail(f"{path}: pin {name} has no DIRECTION")
        pins[name] = direction.group(1).lower()
    return pins


# LIBERTY
def liberty_pins(path, design):
    text = path.read_text()
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(design)}\"?\s*\)", text)
    if not cell:
        fail(f"{path}: no cell {design}")
    widths = {name: (int(high), int(low)) for name, high, low in re.findall(
        r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;", text, re.S)}
    pins = {}
    # Walk the cell's groups by brace depth. A bus that lists no pins of its
    # own is expanded from its type.
    depth, bus, pending = 0, None, None
    for line in text[cell.start():].splitlines():
        header = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", line)
        if header and header.group(1) == "bus":
            bus = {"name": header.group(2), "depth": depth, "type": None, "direction": None, "pins": 0}
        elif header:
            pending = header.group(2)
            if bus is not None:
                bus["pins"] += 1
        kind = re.match(r"\s*bus_type\s*:\s*\"?(\w+)\"?\s*;", line)
        if kind and bus is not None:
            bus["type"] = kind.group(1)
        direction = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
        if direction and pending is not None:
            pins[pending] = direction.group(1)
            pending = None
        elif direction and bus is not None:
            bus["direction"] = direction.group(1)
        depth += line.count("{") - line.count("}")
        if bus is not None and depth <= bus["depth"]:
            if not bus["pins"]:
                if bus["type"] not in widths or bus["direction"] is None:
                    fail(f"{path}: bus {bus['name']} lists no pins and has no typed width and direction")
                for bit in expand(bus["name"], *widths[bus["type"]]):
                    pins[bit] = bus["direction"]
            bus = None
        if depth <= 0:
            break
    if not pins:
        fail(f"{path}: cell {design} has no pins")
    return pins


def compare(label, found, ports):
    misses = []
    for name in sorted(set(ports) - set(found)):
        misses.append(f"{label}: no pin for port {name}")
    for name in sorted(set(found) - set(ports)):
        misses.append(f"{label}: pin {name} is no port of the netlist")
    for name in sorted(set(found) & set(ports)):
        if found[name] != ports[name]:
            misses.append(f"{label}: pin {name} is {found[name]}, the netlist's port is {ports[name]}")
    print(f"{label}: {len(found)} pins, {len(ports)} ports")
    return misses


# SDC ON THE NETLIST
# Every message after the SDC starts loading counts, so an unknown port, pin,
# cell or clock shows as a miss.
SESSION = """
foreach library {{{libraries}}} {{ read_liberty $library }}
read_verilog {netlist}
link_design {design}
puts "SDC START"
read_sdc {sdc}
puts "SDC DONE [llength [all_clocks]] clocks"
"""


def check_sdc(sdc, netlist, design, libraries, work):
    script = work / f"{sdc.stem}_load.tcl"
    script.write_text(SESSION.format(libraries=" ".join(str(library) for library in libraries),
                                     netlist=netlist.resolve(), design=design, sdc=sdc.resolve()))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return [f"{sdc.name}: the sta session timed out"]
    output = result.stdout + result.stderr
    (work / f"{sdc.stem}_load.log").write_text(output)
    if "SDC START" not in output:
        return [f"{sdc.name}: the netlist did not load, see {work / (sdc.stem + '_load.log')}"]
    loading = output.split("SDC START", 1)[1]
    done = re.search(r"^SDC DONE (\d+) clocks$", loading, re.M)
    messages = [line.strip() for line in loading.splitlines() if re.search(r"warning|error", line, re.I)]
    misses = [f"{sdc.name}: {line}" for line in messages[:20]]
    if len(messages) > 20:
        misses.append(f"{sdc.name}: {len(messages) - 20} more messages")
    if result.returncode != 0 or not done:
        misses.append(f"{sdc.name}: the SDC did not load to its end")
    elif done.group(1) == "0":
        misses.append(f"{sdc.name}: defines no clock")
    elif not messages:
        print(f"{sdc.name}: loads on {netlist.name} with {done.group(1)} clocks and no message")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back against the final netlist.")
    parser.add_argument("--design", default="jihlava_nfc")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--liberty", required=True, type=Path, action="append", help="the block's timing model")
    parser.add_argument("--sdc", required=True, type=Path, action="append")
    parser.add_argument("--cells", required=True, type=Path, action="append", help="Liberty of the netlist's cells")
    parser.add_argument("--work", type=Path, default=Path("build/check_views"))
    args = parser.parse_args()

    for path in [args.netlist, args.lef] + args.liberty + args.sdc + args.cells:
        if not path.is_file():
            fail(f"{path} does not exist")
    if shutil.which("sta") is None:
        fail("sta is not installed")
    args.work.mkdir(parents=True, exist_ok=True)

    ports = netlist_ports(args.netlist, args.design)
    misses = compare(args.lef.name, lef_pins(args.lef, args.design), ports)
    for liberty in args.liberty:
        misses += compare(liberty.name, liberty_pins(liberty, args.design), ports)
    for sdc in args.sdc:
        misses += check_sdc(sdc, args.netlist, args.design, args.cells, args.work)

    for miss in misses:
        print(f"MISS: {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
