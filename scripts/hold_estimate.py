"""How far extracted hold slack falls below the placement estimate, by endpoint.

Run as: python3 scripts/hold_estimate.py ESTIMATE.csv EXTRACTED.csv [--near 20]
Both files come from scripts/endpoint_slack.tcl on the same database.
"""
import argparse
import csv
import sys

QUANTILES = (0.01, 0.02, 0.05, 0.10, 0.50)


class SlackError(Exception):
    pass


def read_slack(path):
    slack = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["corner", "pin", "slack_ps"]:
            raise SlackError(f"{path}: header is {header}, not corner,pin,slack_ps")
        for number, row in enumerate(rows, start=2):
            if len(row) != 3:
                raise SlackError(f"{path}:{number}: {len(row)} fields")
            corner, pin, value = row
            try:
                slack[corner, pin] = float(value)
            except ValueError:
                raise SlackError(f"{path}:{number}: slack '{value}' is no number") from None
    if not slack:
        raise SlackError(f"{path}: no endpoints")
    return slack


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def compare(estimate, extracted, near):
    corners = sorted({corner for corner, _ in estimate})
    lines = []
    for corner in corners:
        common = [key for key in estimate if key[0] == corner and key in extracted]
        if not common:
            raise SlackError(f"no endpoint at {corner} is in both files")
        close = sorted(extracted[key] - estimate[key] for key in common if estimate[key] < near)
        every = sorted(extracted[key] - estimate[key] for key in common)
        lines.append(f"{corner}: {len(common)} endpoints in both files, {len(close)} estimated under {near:g} ps")
        for label, values in (("all", every), (f"under {near:g} ps", close)):
            if values:
                figures = ", ".join(f"{100 * fraction:g}% {quantile(values, fraction):+.1f}" for fraction in QUANTILES)
                lines.append(f"  {label}: extracted minus estimate at {figures} ps")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--near", type=float, default=20.0)
    arguments = parser.parse_args()
    try:
        lines = compare(read_slack(arguments.estimate), read_slack(arguments.extracted), arguments.near)
    except (OSError, SlackError) as error:
        print(f"hold_estimate: {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
