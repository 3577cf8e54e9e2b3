#!/usr/bin/env python3
import argparse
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

# Insertion, skew and setup are targets at SS. Hold is judged at both corners,
# and the other fast-corner figures are printed only.

# One session for each corner and mode. Latencies are the mean of early and
# late arrival at each register clock pin, from the helper that the SDC sources.
SESSION = r"""
foreach lib {LIBS} { read_liberty $lib }
read_db {ODB}
set ::clock_tree_built 1
read_sdc {SDC}
set spef "{SPEF}"
if {$spef ne ""} {
  read_spef $spef
  puts "PARASITICS spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "PARASITICS placement"
}
if {[info commands ::clock_arrival::latencies] eq ""} {
  puts "MISSING clock_arrival helper"
  exit 1
}
puts "UNIT [sta::unit_scale time]"
puts "TREE [llength [get_cells -quiet clkbuf_*]]"
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict for {corner time} $corners { puts "SINK $clock [get_full_name $pin] $time" }
  }
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "CLOCKS $clocks"
if {{PAIRS} == 1} {
  foreach from $clocks {
    foreach to $clocks {
      foreach delay {max min} {
        set count [expr {$from eq $to ? 1 : 1000000}]
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
          -group_path_count $count -endpoint_path_count 1]
        set worst ""
        foreach end $ends {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
          if {$from ne $to} {
            puts "CROSS $from $to [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
          }
        }
        puts "SLACK $from $to $delay [expr {$worst eq "" ? "none" : $worst}]"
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
    log.with_suffix(".tcl").write_text(script)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(log.with_suffix(".tcl"))],
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SESSION DONE" not in result.stdout:
        fail(f"the openroad session stopped, see {log}")
    return result.stdout


def parse(output, log):
    # Latencies come in seconds, slack and slew in the session's time unit.
    sinks, crossings, slacks, slews, generators = {}, set(), {}, {}, {}
    unit = re.search(r"^UNIT (\S+)$", output, re.M)
    if not unit:
        fail(f"no time unit in {log}")
    scale = float(unit.group(1)) * 1e12
    tree = re.search(r"^TREE (\d+)$", output, re.M)
    if not tree or int(tree.group(1)) == 0:
        fail(f"the database has no clock tree (no clkbuf_ cells), see {log}")
    for line in output.splitlines():
        words = line.split()
        try:
            if line.startswith("SINK "):
                register = words[2].rsplit("/", 1)[0]
                # The divider's two flops generate clk_h and clk_q: they stand
                # at the root of the divided trees, not among clk_core's sinks.
                if any(register.startswith(prefix) for prefix in CLOCK_GENERATORS):
                    generators[register] = float(words[3]) * 1e12
                    continue
                sinks.setdefault(words[1], {})[register] = float(words[3]) * 1e12
            elif line.startswith("CROSS "):
                crossings.add((words[1], words[2], words[3].rsplit("/", 1)[0], words[4].rsplit("/", 1)[0]))
            elif line.startswith("SLACK "):
                slacks[(words[1], words[2], words[3])] = None if words[4] == "none" else float(words[4]) * scale
            elif line.startswith("SLEW "):
                slews[words[1]] = float(words[2]) * scale
        except (IndexError, ValueError):
            fail(f"cannot parse '{line}' in {log}")
    for register, arrival in sorted(generators.items()):
        print(f"clock generator {register}: clock pin at {arrival:.0f} ps")
    return sinks, crossings, slacks, slews


def main():
    parser = argparse.ArgumentParser(description="Insertion, skew, crossing skew, slack by clock pair and clock slew.")
    parser.add_argument("--odb", required=True, type=Path, help="database after the clock tree")
    parser.add_argument("--sdc", required=True, action="append", help="MODE=FILE, the functional mode first")
    parser.add_argument("--spef", type=Path, help="parasitics; without it they are estimated from placement")
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
    parser.add_argument("--work", type=Path, default=Path("build/clock_report"))
    args = parser.parse_args()

    if shutil.which("openroad") is None or shutil.which("make") is None:
        fail("openroad or make is not installed")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    modes = []
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if not path or not Path(path).is_file():
            fail(f"--sdc {item}: give MODE=FILE of an existing file")
        modes.append((mode, Path(path).resolve()))
    for path in [args.odb, args.config] + ([args.spef] if args.spef else []):
        if not path.is_file():
            fail(f"{path} does not exist")
    args.work.mkdir(parents=True, exist_ok=True)

    misses = []
    for corner in CORNERS:
        libraries = flow_libraries(args.config, corner)
        for index, (mode, sdc) in enumerate(modes):
            log = args.work / f"{mode}_{corner}.log"
            output = run_session(args.odb.resolve(), sdc, args.spef and args.spef.resolve(), libraries, index == 0, log)
            sinks, crossings, slacks, slews = parse(output, log)
            parasitics = re.search(r"PARASITICS (\w+)", output).group(1)
            print(f"== {mode} {corner} ({parasitics} parasitics)")
            judged = corner == "slow"

            if index == 0:
                for clock, (low, high) in INSERTION_PS.items():
                    if clock not in sinks:
                        misses.append(f"{mode} {corner}: no register of {clock} has a propagated latency")
                        continue
                    values = list(sinks[clock].values())
                    mean = sum(values) / len(values)
                    skew = max(values) - min(values)
                    print(f"{clock}: {len(values)} sinks, insertion {mean:.0f} ps (window {low} to {high}), "
                          f"{min(values):.0f} to {max(values):.0f} ps, skew {skew:.0f} ps")
                    if judged and not low <= mean <= high:
                        misses.append(f"{clock} insertion {mean:.0f} ps outside {low} to {high} ps")
                    if judged and skew > SKEW_PS:
                        misses.append(f"{mode} {corner}: {clock} skew {skew:.0f} ps over {SKEW_PS} ps")

                for divided in ("clk_h", "clk_q"):
                    worst = None
                    for start_clock, end_clock, start, end in crossings:
                        if {start_clock, end_clock} != {"clk_core", divided}:
                            continue
                        if start in sinks.get(start_clock, {}) and end in sinks.get(end_clock, {}):
                            skew = sinks[end_clock][end] - sinks[start_clock][start]
                            if worst is None or abs(skew) > abs(worst[0]):
                                worst = (skew, start, end)
                    if worst is None:
                        misses.append(f"{mode} {corner}: no register-to-register crossing between clk_core and {divided}")
                        continue
                    print(f"clk_core and {divided}: worst crossing skew {worst[0]:.0f} ps ({worst[1]} to {worst[2]})")
                    if judged and abs(worst[0]) > SKEW_PS:
                        misses.append(f"{mode} {corner}: crossing skew {worst[0]:.0f} ps between clk_core and {divided}")

                for (start_clock, end_clock, delay), slack in sorted(slacks.items()):
                    if start_clock == "scan_clk" or end_clock == "scan_clk":
                        continue
                    check = "setup" if delay == "max" else "hold"
                    text = "no paths" if slack is None else f"{slack:.0f} ps"
                    print(f"{check} {start_clock} to {end_clock}: {text}")
                    if slack is not None and slack < 0 and (judged or check == "hold"):
                        misses.append(f"{mode} {corner}: {check} slack {slack:.0f} ps from {start_clock} to {end_clock}")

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

    for miss in misses:
        print(f"MISS: {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
