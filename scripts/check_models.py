#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from clock_report import flow_libraries

# A port's slack from its model at the top may fall short of flat timing by at
# most PESSIMISM_PS and may exceed it by at most OPTIMISM_PS. The models' setup
# and hold arcs are exact, and their clock-to-output tables are read between
# two loads at the constraints' 5 fF, which moves a port by at most 1.0 ps
# (run full-8).
PESSIMISM_PS = 2.0
OPTIMISM_PS = 2.0

PERIOD_PS = {"clk_core": 1000.0, "clk_h": 2000.0, "clk_q": 4000.0}
SETUP_UNCERTAINTY_PS = {"clk_core": 30.0, "clk_h": 60.0, "clk_q": 120.0}
HOLD_UNCERTAINTY_PS = 10.0
MODEL_CELL = "jihlava_nfc"
CLOCKS = ("clk_core",)
INSTANCE = "u_nfc"
SCRIPT = Path(__file__).resolve().parent / "check_models.tcl"
INSTANCE_SDC = Path(__file__).resolve().parent.parent / "constraints" / "jihlava_nfc_instance.sdc"

# Ports that the functional models leave without arcs, and why. Any other
# port without an arc fails.
NO_ARCS = {
    "clk_core": "the clock",
    "scan_clk": "a test clock, cut off at the clock muxes in functional mode",
    "scan_mode": "held low in functional mode",
    "scan_en": "held low in functional mode",
    "rst_core_n": "asynchronous reset, released through its synchronizer",
    "rst_h_n": "asynchronous reset, released through its synchronizer",
    "rst_q_n": "asynchronous reset, released through its synchronizer",
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# NETLIST PORTS
def port_declarations(path, design):
    text = path.read_text()
    match = re.search(rf"^module\s+{re.escape(design)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module {design}")
    declarations = []
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s+)?([^;]+);", match.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                fail(f"{path}: cannot parse the port declaration of '{name}'")
            declarations.append((direction, (width or "").strip(), name))
    if not declarations:
        fail(f"{path}: module {design} declares no ports")
    return declarations


def write_top(declarations, path):
    names = [name for _, _, name in declarations]
    lines = [f"module model_top({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {MODEL_CELL} {INSTANCE} ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# SESSIONS
def run_session(step, environment, log):
    environment = dict(os.environ, STEP=step, **environment)
    # The top has no layout, so it runs in sta, which needs no technology.
    command = ["openroad", "-no_init", "-no_splash", "-exit"] if step == "flat" else ["sta", "-no_init", "-exit"]
    result = subprocess.run(command + [str(SCRIPT)],
                            capture_output=True, text=True, env=environment)
    log.write_text(result.stdout + result.stderr)
    report = Path(environment["REPORT_FILE"])
    if result.returncode != 0 or not report.is_file():
        fail(f"the {step} session stopped, see {log}")
    return report.read_text(), result.stdout + result.stderr


def port_clocks(sdc):
    """The clock of each port's input or output delay in the hand-off SDC."""
    clocks = {}
    for line in sdc.read_text().splitlines():
        if not re.match(r"set_(input|output)_delay ", line):
            continue
        clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", line)
        ports = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
        if not clock or not ports:
            fail(f"{sdc}: cannot parse '{line}'")
        for port in ports.group(1).split():
            clocks[port] = clock.group(1)
    if not clocks:
        fail(f"{sdc} sets no port delays")
    return clocks


def parse_ports(text, step, source, clocks=None):
    if f"DONE {step}" not in text:
        fail(f"{source} ends before its last line")
    ports = {}
    for line in text.splitlines():
        if line.startswith("DONE") or line.startswith("#"):
            continue
        words = line.split()
        if not words or words[0] != "PORT" or len(words) not in (5, 6, 7):
            fail(f"{source}: cannot parse '{line}'")
        name, direction, check = words[1:4]
        entry = ports.setdefault(name, {"direction": direction})
        if words[4] == "none" and len(words) == 5:
            entry[check] = None
            continue
        try:
            figure = {"slack": float(words[4]), "time": float(words[5])}
        except (ValueError, IndexError):
            fail(f"{source}: cannot parse '{line}'")
        figure["clock"] = words[6] if len(words) == 7 else (clocks or {}).get(name, "none")
        entry[check] = figure
    if not ports:
        fail(f"{source} lists no ports")
    return ports


def write_ports(ports, path, step):
    lines = []
    for name, figures in sorted(ports.items()):
        for check in ("setup", "hold"):
            figure = figures.get(check)
            if figure is None:
                lines.append(f"PORT {name} {figures['direction']} {check} none")
            else:
                lines.append(f"PORT {name} {figures['direction']} {check} {figure['slack']:.3f} {figure['time']:.3f} "
                             f"{figure['clock']}")
    lines.append(f"DONE {step}")
    path.write_text("\n".join(lines) + "\n")


def load_messages(output):
    """Warnings and errors that the top session gave while reading the model."""
    messages = []
    for line in output.splitlines():
        if not re.match(r"\[?(WARNING|ERROR|Warning|Error)\b", line):
            continue
        # The cell libraries' own warning about arcs from output pins
        if re.search(r"\b(STA-)?1212\b", line) and "asap7sc7p5t" in line:
            continue
        messages.append(line)
    return messages


# CONSTRAINTS
def write_flat_sdc(sdc, path):
    """The hand-off SDC without a driving cell on the clock ports, as the models are written."""
    text = sdc.read_text()
    clock_ports = set(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]$", text, re.M))
    if not clock_ports:
        fail(f"{sdc} creates no clock on a port")
    kept = []
    for line in text.splitlines():
        driven = re.match(r"^set_driving_cell .*\[get_ports \{(\S+)\}\]$", line)
        if driven and driven.group(1) in clock_ports:
            continue
        kept.append(line)
    path.write_text("\n".join(kept) + "\n")


def write_top_sdc(flat, path):
    lines = ["set_units -time ps -capacitance fF"]
    lines.append("create_clock -name clk_core -period 1000 [get_ports clk_core]")
    lines.append("create_clock -name clk_h -period 2000 -waveform {0 1000}")
    lines.append("create_clock -name clk_q -period 4000 -waveform {0 2000}")
    for clock, value in SETUP_UNCERTAINTY_PS.items():
        lines.append(f"set_clock_uncertainty -setup {value} [get_clocks {clock}]")
        lines.append(f"set_clock_uncertainty -hold {HOLD_UNCERTAINTY_PS} [get_clocks {clock}]")
    # The models' arcs hold the block's clock tree, which a timer counts only
    # where the clock at the block's pin is propagated.
    lines.append("set_propagated_clock [get_clocks clk_core]")
    # The chip's own OCV, which the instance constraints take off the model
    lines.append("set_timing_derate -early 0.95 -cell_delay")
    lines.append("set_timing_derate -late 1.05 -cell_delay")
    lines.append("set_load 5 [all_outputs]")
    for name, figures in sorted(flat.items()):
        for check, delay in (("setup", "max"), ("hold", "min")):
            figure = figures.get(check)
            if not figure or figure["clock"] not in PERIOD_PS:
                continue
            clock = figure["clock"]
            if figures["direction"] == "input":
                value = figure["time"]
                lines.append(f"set_input_delay -clock {clock} -{delay} -add_delay {value:.3f} [get_ports {{{name}}}]")
            else:
                if check == "setup":
                    value = PERIOD_PS[clock] - SETUP_UNCERTAINTY_PS[clock] - figure["time"]
                else:
                    value = HOLD_UNCERTAINTY_PS - figure["time"]
                lines.append(f"set_output_delay -clock {clock} -{delay} -add_delay {value:.3f} [get_ports {{{name}}}]")
    lines.append(f"set nfc_instance {INSTANCE}")
    lines.append(f"source {INSTANCE_SDC}")
    path.write_text("\n".join(lines) + "\n")


# COMPARISON
def compare(corner, flat, top):
    misses, rows = [], []
    for name, figures in sorted(flat.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        for check in ("setup", "hold"):
            reference = figures.get(check)
            model = top.get(name, {}).get(check)
            if name in NO_ARCS:
                if model is not None and name not in CLOCKS:
                    misses.append(f"{corner} {name} {check}: the model has an arc on a port listed without arcs")
                continue
            if reference is None:
                if model is not None:
                    misses.append(f"{corner} {name} {check}: the model times a port that flat timing leaves untimed")
                continue
            if model is None:
                misses.append(f"{corner} {name} {check}: no arc in the model (flat slack {reference['slack']:.1f} ps)")
                continue
            difference = model["slack"] - reference["slack"]
            rows.append((base, name, check, reference["slack"], model["slack"], difference))
            if difference > OPTIMISM_PS or difference < -PESSIMISM_PS:
                misses.append(f"{corner} {name} {check}: model {model['slack']:.1f} ps, flat {reference['slack']:.1f} ps "
                              f"({difference:+.1f} ps)")
    untimed = [name for name in sorted(set(flat) - set(NO_ARCS))
               if not any(flat[name].get(check) for check in ("setup", "hold"))]
    print(f"{corner}: {len(untimed)} ports reach no register in flat timing (unused inputs, constant outputs)")
    return rows, misses


def summary(corner, rows):
    groups = {}
    for base, _, check, flat_slack, model_slack, difference in rows:
        group = groups.setdefault((base, check), [0, float("inf"), float("inf"), float("inf"), float("-inf")])
        group[0] += 1
        group[1] = min(group[1], flat_slack)
        group[2] = min(group[2], model_slack)
        group[3] = min(group[3], difference)
        group[4] = max(group[4], difference)
    print(f"{corner}: port group, check, ports, worst flat slack, worst model slack, difference range (ps)")
    for (base, check), (count, flat_slack, model_slack, low, high) in sorted(groups.items()):
        print(f"  {base:18s} {check:5s} {count:4d} {flat_slack:9.1f} {model_slack:9.1f} {low:+7.1f} {high:+7.1f}")


def main():
    parser = argparse.ArgumentParser(description="Compare the timing models' port slacks with flat timing.")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist, for the port declarations")
    parser.add_argument("--model", action="append", default=[], required=True, help="CORNER=LIBERTY")
    parser.add_argument("--model-min", action="append", default=[],
                        help="CORNER=LIBERTY of the min delays, by default the model's name with _min")
    parser.add_argument("--odb", type=Path, help="final database, for flat timing")
    parser.add_argument("--spef", type=Path, help="extracted parasitics, for flat timing")
    parser.add_argument("--sdc", type=Path, help="hand-off SDC of the functional mode, for flat timing")
    parser.add_argument("--flat", action="append", default=[], help="CORNER=PORT_REPORT from an earlier flat session")
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    declarations = port_declarations(arguments.netlist, MODEL_CELL)
    top_netlist = arguments.work / "model_top.v"
    write_top(declarations, top_netlist)
    flat_reports = dict(item.split("=", 1) for item in arguments.flat)
    minimum_models = dict(item.split("=", 1) for item in arguments.model_min)
    failed = False
    for item in arguments.model:
        corner, model = item.split("=", 1)
        model = Path(model)
        model_min = Path(minimum_models[corner]) if corner in minimum_models else \
            model.with_name(model.name.replace(".lib", "_min.lib", 1))
        for path in (model, model_min):
            if not path.is_file():
                fail(f"model {path} does not exist")
        os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
        libraries = flow_libraries(arguments.config, corner)

        if corner in flat_reports:
            flat_text = Path(flat_reports[corner]).read_text()
            flat_source = flat_reports[corner]
        else:
            for required in ("odb", "spef", "sdc"):
                if getattr(arguments, required) is None:
                    fail(f"flat timing at {corner} needs --{required}, or give --flat {corner}=REPORT")
            flat_sdc = arguments.work / "flat.sdc"
            write_flat_sdc(arguments.sdc, flat_sdc)
            flat_text, _ = run_session("flat", {
                "LIB_FILES": " ".join(libraries), "ODB_FILE": str(arguments.odb), "SPEF_FILE": str(arguments.spef),
                "SDC_FILE": str(flat_sdc), "REPORT_FILE": str(arguments.work / f"flat_{corner}.txt")},
                arguments.work / f"flat_{corner}.log")
            flat = parse_ports(flat_text, "flat", str(arguments.work / f"flat_{corner}.txt"), port_clocks(arguments.sdc))
            flat_text = None
            flat_source = str(arguments.work / f"flat_{corner}.csv")
            write_ports(flat, Path(flat_source), "flat")
        if flat_text is not None:
            flat = parse_ports(flat_text, "flat", flat_source)

        top_sdc = arguments.work / f"top_{corner}.sdc"
        write_top_sdc(flat, top_sdc)
        top_text, output = run_session("top", {
            "LIB_FILES": " ".join(libraries), "MODEL_FILE": str(model.resolve()), "MODEL_MIN_FILE": str(model_min.resolve()), "TOP_NETLIST": str(top_netlist),
            "TOP_SDC": str(top_sdc), "REPORT_FILE": str(arguments.work / f"top_{corner}.txt")},
            arguments.work / f"top_{corner}.log")
        messages = load_messages(output)
        if messages:
            failed = True
            print(f"MISS {corner}: the top session gave {len(messages)} messages, the first: {messages[0]}")
        top = parse_ports(top_text, "top", str(arguments.work / f"top_{corner}.txt"))

        rows, misses = compare(corner, flat, top)
        summary(corner, rows)
        print(f"{corner}: {len(rows)} port checks compared, {len(misses)} misses")
        for miss in misses[:40]:
            print(f"MISS {miss}")
        if len(misses) > 40:
            print(f"MISS {corner}: {len(misses) - 40} more")
        failed = failed or bool(misses)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
