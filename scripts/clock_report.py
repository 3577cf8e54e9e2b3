#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

INSERTION_PS = {"clk_core": (300, 350), "clk_h": (360, 420), "clk_q": (360, 420)}
SKEW_PS = 80
CLOCK_GENERATORS = ("u_clock_reset.u_divider.",)
CORNERS = ("slow", "fast")        # SS and FF, as the flow's CORNERS

# Insertion, skew and setup are targets at SS. Every register and macro clock
# pin must lie inside its clock's window, not only their mean. Hold is judged
# at both corners, and the other fast-corner figures are printed only.

# One session for each corner and mode. Latencies are the mean of early and
# late arrival at each register and macro clock pin, from the helper that the
# SDC sources. An empty skip list keeps the macros among the sinks.
SESSION = r"""
foreach lib {LIBS} { read_liberty $lib }
read_db {ODB}
set ::clock_tree_built 1

# The SPEF is read ahead of the SDC, so that the helper picks each interface's
# reference register on the extracted wires, as sign-off and the hand-off SDC
# do. A reference picked without wires can sit 15 ps ahead of the mean at SS,
# which misreads the hold of clk_div_sync by about as much (run full-8).
set spef "{SPEF}"
if {$spef ne ""} {
  read_spef $spef
  read_sdc {SDC}
  puts "PARASITICS spef"
} else {
  # The estimate gives clock nets their own RC only once the clocks exist, so
  # here the SDC comes first and the port references are picked without wires.
  read_sdc {SDC}
  # Global routes where the database has them, else the flow's estimate from
  # the tree onwards
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[catch {estimate_parasitics -global_routing}]} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "PARASITICS placement"
  } else {
    puts "PARASITICS global_routing"
  }
}
if {[info commands ::clock_arrival::latencies] eq ""} {
  puts "MISSING clock_arrival helper"
  exit 1
}
puts "UNIT [sta::unit_scale time]"
puts "TREE [llength [get_cells -quiet clkbuf_*]]"
puts "MACROS [::clock_arrival::macros]"
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    set cell [[[$pin instance] cell] name]
    dict for {corner time} $corners { puts "SINK $clock [get_full_name $pin] $cell $time" }
  }
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "CLOCKS $clocks"

# CROSSING PAIRS
source {CROSSING_PAIRS}
if {{PAIRS} == 1} {
  foreach pair [crossing_pairs] {
    lassign $pair from to start end
    puts "CROSS $from $to [get_full_name $start] [get_full_name $end]"
  }
}

# CLOCK PAIRS
# A pair's figure is its worst path end over every path group, the resets'
# set_max_delay bound included, as timing_pairs.tcl counts it. The check type
# comes from scripts/check_type.tcl.
source {CHECK_TYPE}

if {{PAIRS} == 1} {
  foreach from $clocks {
    foreach to $clocks {
      foreach delay {max min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends]} {
          set end [lindex $ends 0]
          set start [get_full_name [get_property $end startpoint]]
          set finish [get_full_name [get_property $end endpoint]]
          puts "SLACK $from $to $delay [get_property $end slack] [check_type $end] $start $finish"
        } else {
          puts "SLACK $from $to $delay none"
        }
      }
    }
  }
}
set checked 0
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    puts "SLEW [get_full_name $pin] [get_property $pin slew_max]"
    incr checked
  }
}
puts "SLEWS $checked"
puts "SESSION DONE"
"""


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def flow_libraries(config, corner):
    variable = f"{corner.upper()}_LIB_FILES"
    result = subprocess.run(["make", "--no-print-directory", "-C", os.environ["FLOW_HOME"],
                             f"DESIGN_CONFIG={config.resolve()}", f"print-{variable}"],
                            capture_output=True, text=True)
    match = re.search(rf"^{variable}: (.+)$", result.stdout, re.M)
    if result.returncode != 0 or not match:
        fail(f"the flow gives no {variable} for {config}")
    libraries = match.group(1).split()
    for library in libraries:
        if not Path(library).is_file():
            fail(f"Liberty file {library} does not exist")
    return libraries


def clock_slew_limits(sdc_text):
    """Limits of set_max_transition -clock_path, in ps, by clock ('*' for all clocks)."""
    scale = 1.0 if re.search(r"set_units\s+.*-time\s+ps", sdc_text) else 1000.0
    limits = {}
    for line in sdc_text.splitlines():
        line = line.split("#")[0]
        if "set_max_transition" not in line or "-clock_path" not in line:
            continue
        value = re.search(r"set_max_transition\s+(?:-\S+\s+)*([\d.]+)", line)
        if not value:
            fail(f"cannot parse: {line.strip()}")
        clocks = re.search(r"\[get_clocks\s+\{?([^\]}]+)\}?\]", line)
        for clock in clocks.group(1).split() if clocks else ["*"]:
            limits[clock] = float(value.group(1)) * scale
    return limits


def run_session(odb, sdc, spef, libraries, pairs, log):
    script = SESSION.replace("{LIBS}", "{" + " ".join(libraries) + "}").replace("{ODB}", str(odb))
    script = script.replace("{SDC}", str(sdc)).replace("{SPEF}", str(spef or "")).replace("{PAIRS}", "1" if pairs else "0")
    script = script.replace("{CHECK_TYPE}", str(Path(__file__).resolve().parent / "check_type.tcl"))
    script = script.replace("{CROSSING_PAIRS}", str(Path(__file__).resolve().parents[1] / "flow/crossing_pairs.tcl"))
    log.with_suffix(".tcl").write_text(script)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(log.with_suffix(".tcl"))],
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SESSION DONE" not in result.stdout:
        fail(f"the openroad session stopped, see {log}")
    return result.stdout


def parse(output, log):
    # Latencies come in seconds, slack and slew in the session's time unit.
    sinks, macro_pins, crossings, slacks, slews, generators = {}, set(), set(), {}, {}, {}
    if "SESSION DONE" not in output:
        fail(f"{log} ends before the session's last line")
    unit = re.search(r"^UNIT (\S+)$", output, re.M)
    if not unit:
        fail(f"no time unit in {log}")
    scale = float(unit.group(1)) * 1e12
    tree = re.search(r"^TREE (\d+)$", output, re.M)
    if not tree or int(tree.group(1)) == 0:
        fail(f"the database has no clock tree (no clkbuf_ cells), see {log}")
    macros = re.search(r"^MACROS(.*)$", output, re.M)
    if not macros:
        fail(f"no macro list in {log}")
    macro_cells = set(macros.group(1).split())
    for line in output.splitlines():
        words = line.split()
        try:
            if line.startswith("SINK "):
                clock, pin, cell, time = words[1], words[2], words[3], float(words[4]) * 1e12
                register = pin.rsplit("/", 1)[0]
                # The divider's two flops generate clk_h and clk_q: they stand
                # at the root of the divided trees, not among clk_core's sinks.
                if any(register.startswith(prefix) for prefix in CLOCK_GENERATORS):
                    generators[register] = time
                    continue
                sinks.setdefault(clock, {})[register] = time
                if cell in macro_cells:
                    macro_pins.add(register)
            elif line.startswith("CROSS "):
                crossings.add((words[1], words[2], words[3].rsplit("/", 1)[0], words[4].rsplit("/", 1)[0]))
            elif line.startswith("SLACK "):
                # A pair's slack comes with its worst path: check type, startpoint and endpoint.
                key = (words[1], words[2], words[3])
                if words[4] == "none" and len(words) == 5:
                    slacks[key] = None
                elif len(words) == 8:
                    slacks[key] = (float(words[4]) * scale, words[5], words[6], words[7])
                else:
                    raise ValueError(line)
            elif line.startswith("SLEW "):
                slews[words[1]] = float(words[2]) * scale
        except (IndexError, ValueError):
            fail(f"cannot parse '{line}' in {log}")
    if macro_cells and not macro_pins:
        fail(f"no macro clock pin among the sinks in {log}")
    for register, arrival in sorted(generators.items()):
        print(f"clock generator {register}: clock pin at {arrival:.0f} ps")
    return sinks, macro_pins, crossings, slacks, slews


def crossing_skews(sinks, crossings, divided):
    """Skew of every crossing pair between clk_core and a divided clock, largest first:
    (skew, start clock, start, end)."""
    skews = []
    for start_clock, end_clock, start, end in crossings:
        if {start_clock, end_clock} != {"clk_core", divided}:
            continue
        if start in sinks.get(start_clock, {}) and end in sinks.get(end_clock, {}):
            skews.append((sinks[end_clock][end] - sinks[start_clock][start], start_clock, start, end))
    return sorted(skews, key=lambda pair: (-abs(pair[0]), pair[2], pair[3]))


def clock_figures(corner, sinks, macro_pins, crossings):
    """Insertion and skew of each clock at one corner, one row each."""
    rows = []
    for clock in INSERTION_PS:
        if clock not in sinks:
            continue
        values = sinks[clock]
        earliest = min(values, key=values.get)
        latest = max(values, key=values.get)
        row = {"corner": corner, "clock": clock, "sinks": len(values),
               "macros": sum(1 for register in values if register in macro_pins),
               "earliest_ps": values[earliest], "mean_ps": sum(values.values()) / len(values),
               "latest_ps": values[latest], "skew_ps": values[latest] - values[earliest],
               "earliest_register": earliest, "latest_register": latest,
               "crossing_skew_ps": "", "crossing_start": "", "crossing_end": "", "crossing_pairs": "",
               "crossing_over": ""}
        if clock != "clk_core":
            skews = crossing_skews(sinks, crossings, clock)
            row.update(crossing_pairs=len(skews), skews=skews,
                       crossing_over=sum(1 for pair in skews if abs(pair[0]) > SKEW_PS))
            if skews:
                row.update(crossing_skew_ps=skews[0][0], crossing_start=skews[0][2], crossing_end=skews[0][3])
        rows.append(row)
    return rows


def judge_clocks(mode, corner, sinks, rows):
    misses = []
    for clock in INSERTION_PS:
        if clock not in sinks:
            misses.append(f"{mode} {corner}: no register of {clock} has a propagated latency")
    for row in rows:
        clock = row["clock"]
        low, high = INSERTION_PS[clock]
        if row["earliest_ps"] < low:
            misses.append(f"{clock} earliest sink {row['earliest_ps']:.0f} ps under {low} ps ({row['earliest_register']})")
        if row["latest_ps"] > high:
            misses.append(f"{clock} latest sink {row['latest_ps']:.0f} ps over {high} ps ({row['latest_register']})")
        if row["skew_ps"] > SKEW_PS:
            misses.append(f"{mode} {corner}: {clock} skew {row['skew_ps']:.0f} ps over {SKEW_PS} ps")
        if clock == "clk_core":
            continue
        if row["crossing_skew_ps"] == "":
            misses.append(f"{mode} {corner}: no register-to-register crossing between clk_core and {clock}")
        elif row["crossing_over"]:
            misses.append(f"{mode} {corner}: crossing skew {row['crossing_skew_ps']:.0f} ps between clk_core and "
                          f"{clock} ({row['crossing_start']} to {row['crossing_end']}), {row['crossing_over']} of "
                          f"{row['crossing_pairs']} pairs over {SKEW_PS} ps")
    return misses


def print_clocks(rows):
    for row in rows:
        low, high = INSERTION_PS[row["clock"]]
        print(f"{row['clock']}: {row['sinks']} sinks ({row['macros']} macros), {row['earliest_ps']:.0f} to "
              f"{row['latest_ps']:.0f} ps (window {low} to {high}), mean {row['mean_ps']:.0f} ps, "
              f"skew {row['skew_ps']:.0f} ps")
        if row["clock"] == "clk_core":
            continue
        if row["crossing_skew_ps"] == "":
            print(f"clk_core and {row['clock']}: no register pairs")
            continue
        directions = [f"{sum(1 for pair in row['skews'] if pair[1] == start_clock)} from {start_clock}"
                      for start_clock in ("clk_core", row["clock"])]
        print(f"clk_core and {row['clock']}: worst crossing skew {row['crossing_skew_ps']:.0f} ps "
              f"({row['crossing_start']} to {row['crossing_end']}), {row['crossing_over']} of {row['crossing_pairs']} "
              f"register pairs over {SKEW_PS} ps ({', '.join(directions)})")
        for skew, _, start, end in row["skews"][:min(row["crossing_over"], 20)]:
            print(f"  {start} to {end} {skew:.0f} ps")


CSV_FIELDS = ["corner", "clock", "sinks", "macros", "earliest_ps", "mean_ps", "latest_ps", "skew_ps",
              "crossing_skew_ps", "crossing_start", "crossing_end", "crossing_pairs", "crossing_over",
              "earliest_register", "latest_register"]


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=CSV_FIELDS, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.1f}" if isinstance(value, float) else value for key, value in row.items()})


def main():
    parser = argparse.ArgumentParser(description="Insertion, skew, crossing skew, slack by clock pair and clock slew.")
    parser.add_argument("--odb", type=Path, help="database after the clock tree")
    parser.add_argument("--sdc", required=True, action="append", help="MODE=FILE, the functional mode first")
    parser.add_argument("--spef", type=Path,
                        help="parasitics; without it they are estimated from global routes or placement")
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
    parser.add_argument("--work", type=Path, default=Path("build/clock_report"))
    parser.add_argument("--csv", type=Path, help="insertion and skew of each clock at each corner, functional mode")
    parser.add_argument("--logs", action="store_true",
                        help="judge the session logs already in --work instead of running openroad")
    args = parser.parse_args()

    modes = []
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if not path or not Path(path).is_file():
            fail(f"--sdc {item}: give MODE=FILE of an existing file")
        modes.append((mode, Path(path).resolve()))
    if not args.logs:
        if shutil.which("openroad") is None or shutil.which("make") is None:
            fail("openroad or make is not installed")
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set")
        if args.odb is None:
            fail("give --odb, or --logs to judge earlier sessions")
        for path in [args.odb, args.config] + ([args.spef] if args.spef else []):
            if not path.is_file():
                fail(f"{path} does not exist")
        args.work.mkdir(parents=True, exist_ok=True)

    misses = []
    table = []
    for corner in CORNERS:
        libraries = None if args.logs else flow_libraries(args.config, corner)
        for index, (mode, sdc) in enumerate(modes):
            log = args.work / f"{mode}_{corner}.log"
            if args.logs:
                if not log.is_file():
                    fail(f"{log} does not exist")
                output = log.read_text()
            else:
                output = run_session(args.odb.resolve(), sdc, args.spef and args.spef.resolve(), libraries,
                                     index == 0, log)
            sinks, macro_pins, crossings, slacks, slews = parse(output, log)
            parasitics = re.search(r"^PARASITICS (\w+)", output, re.M)
            if not parasitics:
                fail(f"no parasitics line in {log}")
            print(f"== {mode} {corner} ({parasitics.group(1)} parasitics)")
            judged = corner == "slow"

            if index == 0:
                rows = clock_figures(corner, sinks, macro_pins, crossings)
                table.extend(rows)
                print_clocks(rows)
                if judged:
                    misses.extend(judge_clocks(mode, corner, sinks, rows))

                clocks = re.search(r"^CLOCKS (.+)$", output, re.M)
                if not clocks:
                    fail(f"no clock list in {log}")
                for start_clock in clocks.group(1).split():
                    for end_clock in clocks.group(1).split():
                        for delay in ("max", "min"):
                            if (start_clock, end_clock, delay) not in slacks:
                                fail(f"{log} gives no {delay} slack from {start_clock} to {end_clock}")

                for (start_clock, end_clock, delay), worst in sorted(slacks.items()):
                    if start_clock == "scan_clk" or end_clock == "scan_clk":
                        continue
                    check = "setup" if delay == "max" else "hold"
                    if worst is None:
                        print(f"{check} {start_clock} to {end_clock}: no paths")
                        continue
                    slack, check_type, start, end = worst
                    path = f"{check_type}, {start} to {end}"
                    print(f"{check} {start_clock} to {end_clock}: {slack:.1f} ps ({path})")
                    if slack < 0 and (judged or check == "hold"):
                        misses.append(f"{mode} {corner}: {check} slack {slack:.1f} ps from {start_clock} to {end_clock} ({path})")

            limits = clock_slew_limits(sdc.read_text())
            if not limits:
                print(f"clock slew: {sdc.name} sets no clock-path limit")
            else:
                if not slews:
                    misses.append(f"{mode} {corner}: no clock-tree pin found for the slew check")
                limit = min(limits.values())
                over = {pin: slew for pin, slew in slews.items() if slew > limit}
                print(f"clock slew: {len(slews)} pins, worst {max(slews.values(), default=0):.0f} ps, limit {limit:.0f} ps")
                for pin, slew in sorted(over.items(), key=lambda item: -item[1])[:20]:
                    print(f"  {pin} {slew:.0f} ps")
                if over:
                    misses.append(f"{mode} {corner}: {len(over)} clock-tree pins over {limit:.0f} ps of slew")

    if args.csv:
        write_csv(args.csv, table)
        print(f"clock figures written to {args.csv}")
    for miss in misses:
        print(f"MISS: {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
