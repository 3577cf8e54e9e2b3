import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path
from typing import NamedTuple, Optional

CORNERS = {"fast": "FF", "slow": "SS"}
MODES = ("func", "shift")
VIEWS = [(mode, corner) for mode in MODES for corner in ("FF", "SS")]
CROSSINGS = [("clk_core", "clk_h"), ("clk_core", "clk_q"), ("clk_h", "clk_q")]
REPAIR_MARGIN = 10.0  # HOLD_SLACK_MARGIN of the clock tree stage, in flow/cts.mk
HOLD_NAME = re.compile(r"hold\d+$")
STORE_NAME = re.compile(r"\.store\[")

TRACE_HEADER = ["buffer", "corner", "slack_ps", "startpoint", "endpoint", "endpoint_cell", "launch", "capture",
                "hold_delay_ps", "hold_buffers"]
STRIP_HEADER = ["endpoint", "corner", "slack_ps", "startpoint", "endpoint_cell", "launch", "capture"]
LATENCY_HEADER = ["clock", "register", "corner", "latency_ps"]
CHAINS_HEADER = ["buffer", "leads_to", "driven_by", "depth", "stage"]
SETTINGS = ("db", "spef", "mode", "scan_free", "strip", "corners", "slack_max")


class ClassError(Exception):
    pass


class HoldPath(NamedTuple):
    slack: Optional[float]
    startpoint: str
    endpoint: str
    endpoint_cell: str
    launch: str
    capture: str
    hold_delay: float
    hold_count: int


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise ClassError(f"cannot read {path}: {error.strerror}")


def read_trace_file(path, header):
    """Settings of the first line, and the rows with their line numbers."""
    lines = read_lines(path)
    if not lines or not lines[0].startswith("# scripts/hold_trace.tcl "):
        raise ClassError(f"{path}:1: not written by scripts/hold_trace.tcl")
    settings = {}
    for word in lines[0].split()[2:]:
        key, separator, value = word.partition("=")
        if not separator or key not in SETTINGS:
            raise ClassError(f"{path}:1: cannot parse '{word}'")
        settings[key] = value
    missing = [key for key in SETTINGS if key not in settings]
    if missing:
        raise ClassError(f"{path}:1: no {', '.join(missing)}")
    for key in ("scan_free", "strip"):
        if settings[key] not in ("0", "1"):
            raise ClassError(f"{path}:1: {key}={settings[key]}")
    if settings["mode"] not in MODES:
        raise ClassError(f"{path}:1: unknown mode {settings['mode']}")
    corners = settings["corners"].split("+")
    unknown = [corner for corner in corners if corner not in CORNERS]
    if unknown:
        raise ClassError(f"{path}:1: unknown corner {unknown[0]}")
    settings["corners"] = corners
    if len(lines) < 2 or lines[1].split(",") != header:
        raise ClassError(f"{path}:2: the header is not {','.join(header)}")
    rows = []
    for line, fields in enumerate(csv.reader(lines[2:]), start=3):
        if len(fields) != len(header):
            raise ClassError(f"{path}:{line}: {len(fields)} fields where {len(header)} are expected")
        row = dict(zip(header, fields))
        if row["corner"] not in corners:
            raise ClassError(f"{path}:{line}: corner '{row['corner']}' is not among {'+'.join(corners)}")
        rows.append((line, row))
    return settings, rows


def number(text, where, kind=float):
    try:
        return kind(text)
    except ValueError:
        raise ClassError(f"{where}: cannot parse '{text}' as a number")


def read_trace(path):
    """{(mode, corner): {buffer: HoldPath}} of one session."""
    settings, rows = read_trace_file(path, TRACE_HEADER)
    if settings["strip"] == "1":
        raise ClassError(f"{path}: a trace of the stripped design is no buffer trace; give it as --repair")
    if settings["scan_free"] == "1":
        raise ClassError(f"{path}: the scan enable was left free, which no sign-off mode does")
    views = {(settings["mode"], CORNERS[corner]): {} for corner in settings["corners"]}
    for line, row in rows:
        where = f"{path}:{line}"
        name = row["buffer"]
        if not HOLD_NAME.match(name):
            raise ClassError(f"{where}: '{name}' is no hold buffer name")
        if row["slack_ps"] == "":
            if any(row[key] for key in ("startpoint", "launch", "capture", "hold_delay_ps", "hold_buffers")):
                raise ClassError(f"{where}: a row without slack has path fields")
            hold = HoldPath(None, "", row["endpoint"], row["endpoint_cell"], "", "", 0.0, 0)
        else:
            if not row["endpoint"]:
                raise ClassError(f"{where}: a timed path without endpoint")
            hold = HoldPath(number(row["slack_ps"], where), row["startpoint"], row["endpoint"],
                            row["endpoint_cell"], row["launch"], row["capture"],
                            number(row["hold_delay_ps"], where), number(row["hold_buffers"], where, int))
        view = views[(settings["mode"], CORNERS[row["corner"]])]
        if name in view:
            raise ClassError(f"{where}: {name} is listed twice at {row['corner']}")
        view[name] = hold
    return settings, views


def read_repair(path):
    settings, rows = read_trace_file(path, STRIP_HEADER)
    if settings["strip"] != "1" or settings["mode"] != "func" \
            or settings["spef"] or "fast" not in settings["corners"]:
        raise ClassError(f"{path}: not a repair view of the tree stage (stripped, func, "
                         "placement parasitics, fast corner loaded)")
    limit = number(settings["slack_max"], f"{path}:1")
    slacks = {}
    for line, row in rows:
        if row["corner"] != "fast":
            continue
        slack = number(row["slack_ps"], f"{path}:{line}")
        slacks[row["endpoint"]] = min(slack, slacks.get(row["endpoint"], slack))
    return settings, limit, slacks


def read_latency(path):
    settings, rows = read_trace_file(path, LATENCY_HEADER)
    if len(settings["corners"]) != 1:
        raise ClassError(f"{path}: insertion is taken from single-corner sessions, not {'+'.join(settings['corners'])}")
    latency = {}
    for line, row in rows:
        latency[(row["clock"], row["register"])] = number(row["latency_ps"], f"{path}:{line}")
    return CORNERS[settings["corners"][0]], latency


def read_chains(path):
    lines = read_lines(path)
    if not lines or lines[0].split(",") != CHAINS_HEADER:
        raise ClassError(f"{path}:1: the header is not {','.join(CHAINS_HEADER)}")
    stages = {}
    for line, fields in enumerate(csv.reader(lines[1:]), start=2):
        if len(fields) != len(CHAINS_HEADER):
            raise ClassError(f"{path}:{line}: {len(fields)} fields where {len(CHAINS_HEADER)} are expected")
        stages[fields[0]] = fields[4]
    return stages


# CLASSES
def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def endpoint_kind(hold):
    if not hold.endpoint:
        return "none"
    if hold.endpoint_cell.startswith("fakeram"):
        return "macro input"
    pin = hold.endpoint.rsplit("/", 1)[-1] if "/" in hold.endpoint else ""
    if hold.endpoint_cell.startswith("ICG") and pin == "ENA":
        return "clock gate enable"
    if pin in ("D", "SI", "SE") and hold.endpoint_cell != "port":
        return pin
    return "other"


def path_kind(hold):
    """Scan hops come first: a hop out of a FIFO entry into the next flop's
    scan input is no read of the FIFO."""
    if hold.slack is None:
        return "untimed"
    if hold.endpoint.endswith("/SI"):
        return "scan hop"
    if hold.launch != hold.capture and STORE_NAME.search(hold.startpoint):
        return "crossing FIFO entry"
    if "/" not in hold.startpoint:
        return "input port"
    if instance(hold.startpoint) == instance(hold.endpoint):
        return "hold loop"
    if hold.launch != hold.capture:
        return "other crossing"
    return "other"


def register_group(name):
    """Unit and register of a flop, with channel and bit indices dropped."""
    name = re.sub(r"\$.*$", "", name)
    unit, _, register = name.rpartition(".")
    return re.sub(r"\[\d+\]", "[*]", unit) or "top", re.sub(r"\[\d+\]", "", register)


class Buffer:
    """A buffer is classed by its worst functional path, at FF or else at SS,
    and by its worst shift path where no functional one is timed. The mode
    that binds is the one with the worst path at FF."""

    def __init__(self, name, views):
        self.name = name
        self.paths = {view: views[view][name] for view in VIEWS}
        timed = [view for view in VIEWS if self.paths[view].slack is not None]
        self.mode, corner = timed[0] if timed else ("none", "FF")
        self.path = self.paths[(self.mode if timed else "func", corner)]
        bound = [(self.paths[(mode, "FF")].slack, mode) for mode in MODES if self.paths[(mode, "FF")].slack is not None]
        self.binding = min(bound)[1] if bound else "none"
        self.unbuffered = min((path.slack - path.hold_delay for path in self.paths.values() if path.slack is not None),
                              default=None)
        self.still_needed = self.unbuffered is not None and self.unbuffered < 0


def median(values):
    values = [value for value in values if value is not None]
    return f"{statistics.median(values):.1f}" if values else "-"


def repair_bucket(slack, limit):
    if slack is None:
        return "none"
    if slack < 0:
        return "<0"
    if slack < REPAIR_MARGIN:
        return f"0-{REPAIR_MARGIN:g}"
    return f"{REPAIR_MARGIN:g}-{limit:g}"


def print_table(title, header, rows, widths):
    print(title)
    print("  " + " ".join(f"{text:<{width}}" if index < 1 else f"{text:>{width}}"
                          for index, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("  " + " ".join(f"{str(text):<{width}}" if index < 1 else f"{str(text):>{width}}"
                              for index, (text, width) in enumerate(zip(row, widths))))
    print()


def class_rows(buffers, key, repair, limit, buckets):
    groups = defaultdict(list)
    for buffer in buffers:
        groups[key(buffer)].append(buffer)
    rows = []
    for label, members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])) + [("total", buffers)]:
        counts = Counter(repair_bucket(repair.get(buffer.path.endpoint), limit) for buffer in members)
        rows.append([label, len(members), sum(buffer.binding == "shift" for buffer in members),
                     sum(buffer.still_needed for buffer in members), median(buffer.unbuffered for buffer in members),
                     *[median(buffer.paths[view].slack for buffer in members) for view in VIEWS],
                     *[counts[bucket] for bucket in buckets]])
    return rows


def spread(values):
    if not values:
        return "-"
    return f"{statistics.mean(values):.1f} ({min(values):.1f} to {max(values):.1f}, {len(values)} registers)"


def report_crossings(buffers, latencies):
    print("CROSSINGS (worst functional path at FF through each buffer)")
    if not latencies:
        print("  no insertion given (--latency), so the crossing registers are not reported")
        return
    for launch, capture in CROSSINGS:
        members = [buffer for buffer in buffers if (buffer.mode, buffer.path.launch, buffer.path.capture)
                   == ("func", launch, capture)]
        print(f"  {launch} -> {capture}: {len(members)} hold buffers")
        if not members:
            continue
        for corner in sorted(latencies):
            latency = latencies[corner]
            starts = {instance(buffer.path.startpoint) for buffer in members}
            ends = {instance(buffer.path.endpoint) for buffer in members}
            launch_times = [latency[(launch, name)] for name in starts if (launch, name) in latency]
            capture_times = [latency[(capture, name)] for name in ends if (capture, name) in latency]
            print(f"    {corner} launch insertion {spread(launch_times)}")
            print(f"    {corner} capture insertion {spread(capture_times)}")
        if "FF" not in latencies:
            continue
        latency = latencies["FF"]
        differences = []
        for buffer in members:
            start = (launch, instance(buffer.path.startpoint))
            end = (capture, instance(buffer.path.endpoint))
            if start in latency and end in latency:
                differences.append(latency[end] - latency[start])
        bins = Counter()
        edges = [-20, 0, 20, 40, 60]
        for difference in differences:
            index = sum(difference >= edge for edge in edges)
            bins[index] += 1
        labels = ["under -20"] + [f"{low} to {high}" for low, high in zip(edges, edges[1:])] + [f"{edges[-1]} and over"]
        later = sum(difference > 0 for difference in differences)
        print(f"    capture minus launch insertion at FF, ps (buffers): "
              + ", ".join(f"{label}: {bins[index]}" for index, label in enumerate(labels)))
        print(f"    the capture register sits later for {later} of {len(differences)} buffers with both registers "
              f"timed, median {median(differences)} ps")
    print()


def report_drivers(buffers, latencies):
    members = [buffer for buffer in buffers if (buffer.mode, buffer.path.launch, buffer.path.capture)
               == ("func", "clk_h", "clk_q")]
    if not members:
        return
    pairs = defaultdict(list)
    for buffer in members:
        start = register_group(instance(buffer.path.startpoint) or buffer.path.startpoint)
        end = register_group(instance(buffer.path.endpoint) or buffer.path.endpoint)
        pairs[(start, end)].append(buffer)
    rows = []
    latency = latencies.get("FF", {})
    for (start, end), group in sorted(pairs.items(), key=lambda item: -len(item[1]))[:12]:
        skews = [latency[("clk_q", instance(buffer.path.endpoint))] - latency[("clk_h", instance(buffer.path.startpoint))]
                 for buffer in group
                 if ("clk_q", instance(buffer.path.endpoint)) in latency
                 and ("clk_h", instance(buffer.path.startpoint)) in latency]
        rows.append([f"{start[0]}.{start[1]} -> {end[0]}.{end[1]}", len(group),
                     median(buffer.path.slack for buffer in group),
                     median(buffer.path.slack - buffer.path.hold_delay for buffer in group), median(skews)])
    print_table("clk_h -> clk_q BY START AND END REGISTER (largest groups)",
                ["start -> end", "buffers", "FF slack", "FF unbuffered", "FF skew"], rows, [96, 8, 9, 14, 8])


def main():
    parser = argparse.ArgumentParser(description="Classes of the hold buffers from the CSVs of scripts/hold_trace.tcl.")
    parser.add_argument("--trace", action="append", default=[], required=True,
                        help="buffer trace of the final design (func and shift, FF and SS)")
    parser.add_argument("--repair", required=True, help="endpoint trace of the clock tree stage's design, stripped")
    parser.add_argument("--latency", action="append", default=[], help="register insertion of a single-corner session")
    parser.add_argument("--chains", help="buffer list of scripts/hold_chains.py, for the stage that added each buffer")
    parser.add_argument("--csv", help="write one row per hold buffer to this file")
    args = parser.parse_args()

    try:
        views = {}
        sources = {}
        design = None
        for path in args.trace:
            settings, found = read_trace(path)
            if design and design != (settings["db"], settings["spef"]):
                raise ClassError(f"{path}: traces {settings['db']} with '{settings['spef']}', the first trace "
                                 f"{design[0]} with '{design[1]}'")
            design = (settings["db"], settings["spef"])
            for view, rows in found.items():
                if view in views:
                    raise ClassError(f"{path}: {view[0]} at {view[1]} is also in {sources[view]}")
                views[view] = rows
                sources[view] = path
        for view in VIEWS:
            if view not in views:
                raise ClassError(f"no trace of {view[0]} at {view[1]}")
        names = sorted(set().union(*[set(rows) for rows in views.values()]))
        if not names:
            raise ClassError("the traces list no hold buffer")
        for view in VIEWS:
            missing = [name for name in names if name not in views[view]]
            if missing:
                raise ClassError(f"{len(missing)} hold buffers are missing from {sources[view]} "
                                 f"({view[0]} at {view[1]}), the first {missing[0]}")
        repair_settings, limit, repair = read_repair(args.repair)
        latencies = {}
        for path in args.latency:
            corner, latency = read_latency(path)
            if corner in latencies:
                raise ClassError(f"{path}: a second insertion at {corner}")
            latencies[corner] = latency
        stages = {}
        if args.chains:
            stages = read_chains(args.chains)
            missing = sorted(set(names) - set(stages))
            extra = sorted(set(stages) - set(names))
            if missing or extra:
                first = (missing or extra)[0]
                raise ClassError(f"{args.chains}: {len(missing)} hold buffers of the traces are missing and "
                                 f"{len(extra)} are not in the traces, the first {first}")
    except ClassError as error:
        print(f"hold_classes.py: {error}")
        return 1

    buffers = [Buffer(name, views) for name in names]
    buckets = ["<0", f"0-{REPAIR_MARGIN:g}", f"{REPAIR_MARGIN:g}-{limit:g}", "none"]

    print(f"{len(buffers)} hold buffers")
    for view in VIEWS:
        print(f"  {view[0]} at {view[1]}: {sources[view]}")
    print(f"  repair view: {args.repair} ({repair_settings['db']})")
    print()
    print("A buffer is classed by its worst functional path at FF (at SS where FF times none), or by its worst")
    print("shift path where no functional path is timed. 'shift' counts the buffers whose worst path at FF is in")
    print("the shift mode. Slack is in ps, the median of the worst path through each buffer in each mode and")
    print("corner. A buffer is still needed where that path would miss hold in some mode at FF or SS once the")
    print("delay of every hold buffer on it is taken off, and 'unbuf' is the median of that slack at its worst")
    print("view. This is first order: the change in load and wire is ignored. The repair columns count the")
    print(f"slack at the buffer's endpoint with every hold buffer removed from {repair_settings['db']}, placement")
    corners = "both corners" if len(repair_settings["corners"]) > 1 else "the fast corner alone"
    enable = "free" if repair_settings["scan_free"] == "1" else "held"
    print(f"parasitics, {corners} loaded, the func SDC with the scan enable {enable}, at FF, as the tree")
    print(f"stage repaired ('none': no path under {limit:g} ps there). The buffers added at global route")
    print("and by the ECO were placed against other views.")
    print()

    header = ["class", "buffers", "shift", "needed", "unbuf", "fFF", "fSS", "sFF", "sSS",
              *[f"r{bucket}" for bucket in buckets]]
    widths = [60, 7, 6, 6, 6, 6, 6, 6, 6, 5, 6, 8, 5]
    print_table("CLASSES (mode, launch -> capture, endpoint, path)", header,
                class_rows(buffers, lambda buffer: f"{buffer.mode} {buffer.path.launch or '-'} -> "
                           f"{buffer.path.capture or '-'}, {endpoint_kind(buffer.path)}, {path_kind(buffer.path)}",
                           repair, limit, buckets), widths)
    print_table("BY PATH KIND", header, class_rows(buffers, lambda buffer: path_kind(buffer.path), repair, limit,
                                                   buckets), widths)
    print_table("BY ENDPOINT", header, class_rows(buffers, lambda buffer: endpoint_kind(buffer.path), repair, limit,
                                                  buckets), widths)
    print_table("BY CLOCKS AND MODE", header,
                class_rows(buffers, lambda buffer: f"{buffer.mode} {buffer.path.launch or '-'} -> "
                           f"{buffer.path.capture or '-'}", repair, limit, buckets), widths)
    if stages:
        print_table("BY STAGE THAT ADDED THE BUFFER", header,
                    class_rows(buffers, lambda buffer: stages[buffer.name], repair, limit, buckets), widths)

    rows = []
    for view in VIEWS:
        paths = [buffer.paths[view] for buffer in buffers]
        timed = [path for path in paths if path.slack is not None]
        rows.append([f"{view[0]} {view[1]}", len(timed), median(path.slack for path in timed),
                     f"{min(path.slack for path in timed):.1f}" if timed else "-",
                     sum(path.slack - path.hold_delay < 0 for path in timed)])
    print_table("BY VIEW", ["view", "timed", "median", "worst", "unbuffered under 0"], rows, [12, 8, 8, 8, 20])

    report_crossings(buffers, latencies)
    report_drivers(buffers, latencies)

    if args.csv:
        with open(args.csv, "w", newline="") as listing:
            writer = csv.writer(listing)
            writer.writerow(["buffer", "stage", "mode", "binding_mode", "launch", "capture", "endpoint_kind", "path_kind",
                             "startpoint", "endpoint", "repair_slack_ps", *[f"{mode}_{corner}_slack_ps" for mode, corner in VIEWS],
                             *[f"{mode}_{corner}_hold_delay_ps" for mode, corner in VIEWS], "still_needed"])
            for buffer in buffers:
                repair_slack = repair.get(buffer.path.endpoint)
                writer.writerow([buffer.name, stages.get(buffer.name, ""), buffer.mode, buffer.binding, buffer.path.launch,
                                 buffer.path.capture, endpoint_kind(buffer.path), path_kind(buffer.path),
                                 buffer.path.startpoint, buffer.path.endpoint,
                                 "" if repair_slack is None else f"{repair_slack:.2f}",
                                 *["" if buffer.paths[view].slack is None else f"{buffer.paths[view].slack:.2f}"
                                   for view in VIEWS],
                                 *[f"{buffer.paths[view].hold_delay:.2f}" for view in VIEWS],
                                 int(buffer.still_needed)])
    return 0


if __name__ == "__main__":
    sys.exit(main())
