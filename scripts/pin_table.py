import argparse
import csv
import re
import sys
from pathlib import Path

from openroad import Design, Tech

# Run as: openroad -python -no_init -no_splash -exit scripts/pin_table.py --odb FILE ...
EDGES = ("north", "east", "south", "west")


def edge_of(box, die):
    gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description="Pins of the block by edge, in order, from the database.")
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--csv", type=Path, help="every pin with its edge, position and layer")
    parser.add_argument("--rst", type=Path, help="runs of one port on an edge, as a reStructuredText table")
    parser.add_argument("--run", default="", help="the run named under the table")
    args = parser.parse_args()
    if not args.odb.is_file():
        sys.exit(f"FAIL: {args.odb} does not exist")

    tech = Tech()
    design = Design(tech)
    design.readDb(str(args.odb))
    block = design.getBlock()
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()

    # PINS BY EDGE
    # North and south run west to east, east and west south to north.
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            sys.exit(f"FAIL: port {bterm.getName()} has {len(boxes)} pin shapes, one is expected")
        box = boxes[0]
        edge = edge_of(box, die)
        x = (box.xMin() + box.xMax()) / 2 / scale
        y = (box.yMin() + box.yMax()) / 2 / scale
        pins.append({"edge": edge, "port": bterm.getName(), "direction": bterm.getIoType().lower(),
                     "x_um": x, "y_um": y, "layer": box.getTechLayer().getName(),
                     "along": x if edge in ("north", "south") else y})
    if not pins:
        sys.exit("FAIL: the database has no signal ports")
    pins.sort(key=lambda pin: (EDGES.index(pin["edge"]), pin["along"]))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["edge", "order", "port", "direction", "x_um", "y_um", "layer"])
            order = {}
            for pin in pins:
                order[pin["edge"]] = order.get(pin["edge"], 0) + 1
                writer.writerow([pin["edge"], order[pin["edge"]], pin["port"], pin["direction"],
                                 f"{pin['x_um']:.3f}", f"{pin['y_um']:.3f}", pin["layer"]])

    # EXTENT OF EACH PORT
    # The placer mixes the bits of an interface's ports within its region, so
    # the table gives each port's extent and the CSV gives every pin.
    groups = {}
    for pin in pins:
        name = re.sub(r"\[\d+\]$", "", pin["port"])
        group = groups.setdefault((pin["edge"], name), {"edge": pin["edge"], "name": name, "count": 0,
                                                         "start": pin["along"], "layers": set()})
        group["count"] += 1
        group["end"] = pin["along"]
        group["layers"].add(pin["layer"])
        group["width"] = max(group.get("width", 0), int(m.group(1)) + 1) if (m := re.search(r"\[(\d+)\]$", pin["port"])) else 0
    runs = sorted(groups.values(), key=lambda group: (EDGES.index(group["edge"]), group["start"]))

    header = ("edge", "from um", "to um", "pins", "port", "layer")
    rows = []
    for run in runs:
        port = f"{run['name']}[{run['width'] - 1}:0]" if run["width"] else run["name"]
        rows.append((run["edge"], f"{run['start']:.2f}", f"{run['end']:.2f}", str(run["count"]),
                     f"``{port}``", ",".join(sorted(run["layers"]))))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Printed by scripts/pin_table.py from the final database{' of run ' + args.run if args.run else ''}.",
             "", rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    table = "\n".join(lines) + "\n"
    if args.rst:
        args.rst.write_text(table)
    else:
        print(table)

    counts = {edge: sum(1 for pin in pins if pin["edge"] == edge) for edge in EDGES}
    print("pins: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()) + f", {len(runs)} ports")


main()
