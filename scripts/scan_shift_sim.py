#!/usr/bin/env python3
import argparse
import csv
import re
import shutil
import subprocess
import sys
from pathlib import Path

from cell_models import cell_models, defined_modules, fail, macro_models, netlist_ports

SHIFT_HALF_PERIOD_NS = 5          # scan_clk at 100 MHz
EXTRA_CYCLES = 64


def read_chains(path):
    if not path.is_file():
        fail(f"chain map {path} does not exist")
    chains = {}
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"chain map {path} has no rows")
    for row in rows:
        try:
            index = int(row["chain"])
            position = int(row["position"])
            inverting = int(row["inverting"])
        except (KeyError, TypeError, ValueError):
            fail(f"chain map {path}: cannot parse row {row}")
        chain = chains.setdefault(index, {"scan_in": row["scan_in"], "scan_out": row["scan_out"], "cells": []})
        if position != len(chain["cells"]):
            fail(f"chain map {path}: chain {index} jumps to position {position}")
        chain["cells"].append((row["instance"], inverting))
    if sorted(chains) != list(range(len(chains))):
        fail(f"chain map {path}: chains are not numbered 0 to {len(chains) - 1}")
    for index, chain in chains.items():
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            fail(f"chain map {path}: chain {index} is not on scan_in[{index}] and scan_out[{index}]")
        chain["length"] = len(chain["cells"])
        chain["parity"] = sum(inverting for _, inverting in chain["cells"]) % 2
    return chains


def testbench(top, ports, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "1'b1" if name.startswith("rst") or name in ("scan_mode", "scan_en") else "0"
            lines.append(f"  reg {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  {top} dut ({', '.join(connections)});",
        "  integer cycle;",
        "  integer seed = 1;",
        f"  always #{SHIFT_HALF_PERIOD_NS} scan_clk = ~scan_clk;",
        "  initial begin",
        "    scan_in = $urandom(seed);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge scan_clk);",
        '      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);',
        "      scan_in = $urandom;",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def check_chain(index, chain, shifted, width):
    bit = width - 1 - index
    inputs = [row[0][bit] for row in shifted]
    outputs = [row[1][bit] for row in shifted]
    delay = chain["length"] - 1

    def matches(delay, parity):
        for cycle in range(delay, len(shifted)):
            expected = inputs[cycle - delay]
            if expected not in "01" or outputs[cycle] != str(int(expected) ^ parity):
                return False
        return True

    if delay < len(shifted) and matches(delay, chain["parity"]):
        return None
    for measured in range(len(shifted) - EXTRA_CYCLES // 2):
        for parity in (0, 1):
            if matches(measured, parity):
                return f"chain {index}: shifts as {measured + 1} flops with parity {parity}, map says {chain['length']} with parity {chain['parity']}"
    unknown = sum(1 for value in outputs[delay:] if value not in "01")
    return f"chain {index}: broken ({unknown} unknown outputs after {chain['length']} cycles), map says {chain['length']} flops"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="scan_chains.tsv from the stitch step")
    parser.add_argument("--top", default="jihlava_nfc")
    parser.add_argument("--model", action="append", default=[], help="model of a macro, repeatable")
    parser.add_argument("--work", type=Path, default=Path("build/scan_shift"))
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if not args.netlist.is_file():
        fail(f"netlist {args.netlist} does not exist")
    chains = read_chains(args.chains)
    netlist = args.netlist.read_text()
    ports = netlist_ports(netlist, args.top)
    widths = {name: width for _, name, width in ports}
    for name in ("scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"):
        if name not in widths:
            fail(f"{args.top} has no port {name}")
    if widths["scan_in"] != len(chains) or widths["scan_out"] != len(chains):
        fail(f"{len(chains)} chains in the map, scan_in has {widths['scan_in']} bits, scan_out {widths['scan_out']}")

    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
    cells = cell_models(netlist, args.work)
    known = defined_modules(netlist)
    for path in cells:
        known |= defined_modules(path.read_text())
    macros = macro_models(netlist, known, args.model, args.work)
    bench = args.work / "scan_shift_tb.v"
    bench.write_text(testbench(args.top, ports, cycles))

    binary = args.work / "scan_shift.vvp"
    sources = [str(p) for p in cells + macros] + [str(args.netlist), str(bench)]
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"] + sources,
                           capture_output=True, text=True)
    (args.work / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"iverilog failed, see {args.work / 'iverilog.log'}")
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    (args.work / "vvp.log").write_text(run.stdout + run.stderr)
    shifted = [line.split()[2:4] for line in run.stdout.splitlines() if line.startswith("SHIFT ")]
    if run.returncode != 0 or len(shifted) != cycles:
        fail(f"simulation stopped after {len(shifted)} of {cycles} cycles, see {args.work / 'vvp.log'}")
    width = len(chains)
    if any(len(row) != 2 or len(row[0]) != width or len(row[1]) != width for row in shifted):
        fail(f"cannot parse the shift lines in {args.work / 'vvp.log'}")

    problems = [p for p in (check_chain(i, chains[i], shifted, width) for i in sorted(chains)) if p]
    for problem in problems:
        print(problem)
    lengths = [chain["length"] for chain in chains.values()]
    if problems:
        print(f"FAIL: {len(problems)} of {width} chains broken")
        return 1
    print(f"PASS: {width} chains shift, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
