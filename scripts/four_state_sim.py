#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

from cell_models import cell_models, defined_modules, fail, flow_home, instantiated_modules, macro_models, netlist_ports

RESET_CORE_CYCLES = 128           # 32 clk_q cycles, the specification's minimum
CHECK_CORE_CYCLES = 256           # 64 clk_q cycles after the release
CONTROL = re.compile(r"(valid|ready|last|flush|ce_n|wp_n|hreadyout|hresp)$|^irq$")
CLASSES = ("valid", "ready", "last", "flush", "ce_n", "wp_n", "hreadyout", "hresp", "irq")


def rtl_files(rtl_dir):
    files = sorted(rtl_dir.glob("*.sv"))
    if not files:
        fail(f"no SystemVerilog files in {rtl_dir}")
    return sorted(files, key=lambda p: not re.search(r"^\s*package\b", p.read_text(), re.M))


def elaborate(files, top, text, macros, work):
    """The RTL as elaborated by the synthesis front end, with its ports.

    Icarus parses neither assignment patterns with member names nor packed
    array parameters, so the RTL is read by slang in Yosys and written back
    as plain Verilog, after processes are turned into flops and multiplexers
    and before any optimization. Kit cells and macros are read as Liberty
    blackboxes, since slang elaborates no unknown module.
    """
    libraries = flow_home() / "platforms/asap7/lib/NLDM"
    blackboxes = []
    for tag in sorted(set(re.findall(r"\b\w+_ASAP7_75t_([A-Z]+)\b", text))):
        blackboxes += sorted(libraries.glob(f"asap7sc7p5t_*_{tag}VT_SS_nldm_*.lib*"))
    for name in macros:
        blackboxes.append(libraries / f"{name}.lib")
    for path in blackboxes:
        if not path.is_file():
            fail(f"Liberty file {path} does not exist")
    elaborated = work / "rtl_elaborated.v"
    elaborated.unlink(missing_ok=True)
    script = "".join(f"read_liberty -lib {path}; " for path in blackboxes)
    script += (f"read_slang {' '.join(map(str, files))} --top {top}; chformal -remove; delete t:$print; "
               f"proc; bwmuxmap; opt_clean; portlist {top}; write_verilog -noattr {elaborated}")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    (work / "yosys.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not elaborated.is_file():
        fail(f"yosys could not read the RTL, see {work / 'yosys.log'}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$", result.stdout, re.M):
        ports.append((direction, name, abs(int(msb) - int(lsb)) + 1))
    if not ports:
        fail(f"no ports of {top} in {work / 'yosys.log'}")
    return elaborated, ports


def start_value(name):
    if name == "ahb_hready" or re.fullmatch(r"phy\d+_rb_n", name):
        return "'1"
    if name.startswith("rst"):
        return "1'b0"
    return "'0"


def testbench(top, ports, controls):
    lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name} = {start_value(name)};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    resets = [name for direction, name, _ in ports if direction == "input" and name.startswith("rst")]
    lines += [
        f"  {top} dut ({', '.join(connections)});",
        "  integer cycle;",
        "  always #0.5 clk_core = ~clk_core;",
        "  task check(input [8*16-1:0] phase);",
        "    begin",
    ]
    for name in controls:
        lines.append(f'      if ((^{name}) === 1\'bx) $display("UNKNOWN %0s %0t {name} %b", phase, $time, {name});')
    lines += [
        "    end",
        "  endtask",
        "  initial begin",
        "    repeat (4) @(negedge clk_core);",
        "    clk_div_sync = 1'b1;",
        "    @(negedge clk_core);",
        "    clk_div_sync = 1'b0;",
        f"    repeat ({RESET_CORE_CYCLES - 1}) @(negedge clk_core);",
        '    check("reset");',
        "    @(negedge clk_core);",
    ]
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += [
        f"    for (cycle = 0; cycle < {CHECK_CORE_CYCLES}; cycle = cycle + 1) begin",
        "      @(negedge clk_core);",
        '      check("release");',
        "    end",
        '    $display("FOUR STATE DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def simulate(label, top, sources, ports, work):
    work.mkdir(parents=True, exist_ok=True)
    controls = sorted(name for direction, name, _ in ports if direction == "output" and CONTROL.search(name))
    for kind in CLASSES:
        if not any(name.endswith(kind) or name == kind for name in controls):
            fail(f"{label}: {top} has no control output ending in {kind}")
    names = {name for _, name, _ in ports}
    for name in ("clk_core", "clk_div_sync", "rst_core_n", "rst_h_n", "rst_q_n"):
        if name not in names:
            fail(f"{label}: {top} has no port {name}")
    bench = work / "four_state_tb.v"
    bench.write_text(testbench(top, ports, controls))
    binary = work / "four_state.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb"]
                           + [str(s) for s in sources] + [str(bench)], capture_output=True, text=True)
    (work / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"{label}: iverilog failed, see {work / 'iverilog.log'}")
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    (work / "vvp.log").write_text(run.stdout + run.stderr)
    unknown = [line for line in run.stdout.splitlines() if line.startswith("UNKNOWN ")]
    if run.returncode != 0 or "FOUR STATE DONE" not in run.stdout:
        fail(f"{label}: simulation did not finish, see {work / 'vvp.log'}")
    outputs = sorted({line.split()[3] for line in unknown})
    for name in outputs:
        first = next(line for line in unknown if line.split()[3] == name)
        print(f"{label}: {name} unknown, first at {first.split()[1]} {first.split()[2]} ps")
    print(f"{label}: {len(controls)} control outputs, {len(outputs)} unknown")
    return not outputs


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset.")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="folder of the RTL")
    parser.add_argument("--netlist", type=Path, help="also simulate this netlist")
    parser.add_argument("--top", default="jihlava_nfc")
    parser.add_argument("--model", action="append", default=[], help="model of a macro, repeatable")
    parser.add_argument("--work", type=Path, default=Path("build/four_state"))
    args = parser.parse_args()

    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    args.work.mkdir(parents=True, exist_ok=True)

    files = rtl_files(args.rtl)
    text = "\n".join(p.read_text() for p in files)
    cells = cell_models(text, args.work / "cells") if "_ASAP7_75t_" in text else []
    known = defined_modules(text)
    for path in cells:
        known |= defined_modules(path.read_text())
    macros = macro_models(text, known, args.model, args.work / "macros", allow_stub=False)
    used_macros = sorted(name for name in instantiated_modules(text) - known if name.startswith("fake"))
    elaborated, ports = elaborate(files, args.top, text, used_macros, args.work)
    passed = simulate("rtl", args.top, cells + macros + [elaborated], ports, args.work / "rtl")

    if args.netlist:
        if not args.netlist.is_file():
            fail(f"netlist {args.netlist} does not exist")
        netlist = args.netlist.read_text()
        cells = cell_models(netlist, args.work / "cells")
        known = defined_modules(netlist)
        for path in cells:
            known |= defined_modules(path.read_text())
        macros = macro_models(netlist, known, args.model, args.work / "macros", allow_stub=False)
        ports = netlist_ports(netlist, args.top)
        passed = simulate("netlist", args.top, cells + macros + [args.netlist], ports, args.work / "netlist") and passed

    print("PASS" if passed else "FAIL: a control output is unknown after reset")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
