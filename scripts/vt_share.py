#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

SLVT_SHARE_PCT = 32.0

# Logic cells are every instance of class CORE, so taps, fillers and decaps
# (CORE WELLTAP and CORE SPACER) count toward neither the share nor the area.
SESSION = r"""
read_db {ODB}
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
puts "CORE [expr {double([$core dx]) * [$core dy] / $micron / $micron}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ne "CORE" && $type ne "BLOCK"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  puts "CELL $type [$master getName] $area"
}
puts "SESSION DONE"
"""


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def measure(odb, work):
    if not odb.is_file():
        fail(f"{odb} does not exist")
    script = work / f"{odb.stem}.tcl"
    script.write_text(SESSION.replace("{ODB}", str(odb.resolve())))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    log = script.with_suffix(".log")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SESSION DONE" not in result.stdout:
        fail(f"the openroad session stopped, see {log}")
    core = None
    cells = slvt = 0
    area = 0.0
    for line in result.stdout.splitlines():
        words = line.split()
        try:
            if line.startswith("CORE "):
                core = float(words[1])
            elif line.startswith("CELL "):
                area += float(words[3])
                if words[1] == "CORE":
                    cells += 1
                    slvt += bool(re.search(r"_ASAP7_75t_SL$", words[2]))
        except (IndexError, ValueError):
            fail(f"cannot parse '{line}' in {log}")
    if not core or cells == 0:
        fail(f"{odb} has no core area or no logic cells")
    return cells, 100.0 * slvt / cells, 100.0 * area / core


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells, and utilization at the start and the end.")
    parser.add_argument("--start", type=Path, help="floorplan database (cells after synthesis and scan, with macros)")
    parser.add_argument("--final", type=Path, help="final database")
    parser.add_argument("--work", type=Path, default=Path("build/vt_share"))
    args = parser.parse_args()

    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    if not args.start and not args.final:
        fail("give --start, --final or both")
    args.work.mkdir(parents=True, exist_ok=True)

    share = None
    for label, odb in (("start", args.start), ("final", args.final)):
        if odb:
            cells, share, utilization = measure(odb, args.work)
            print(f"{label}: {cells} logic cells, SLVT {share:.1f}%, utilization {utilization:.1f}% ({odb})")
    if share > SLVT_SHARE_PCT:
        print(f"FAIL: SLVT share {share:.1f}% over {SLVT_SHARE_PCT:.0f}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}% within {SLVT_SHARE_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
