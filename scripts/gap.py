#!/usr/bin/env python3
"""Sort the endpoints of a gap report (scripts/report_gap.tcl) by unit and
kind of path, and give a histogram of their slack.

The unit is the module instance that holds the endpoint (the lanes counted
together); the kind names what starts and what ends the path. Fails on a
line that it cannot read, on an empty report, and on a report whose period
is not the one given.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

UNITS = [
    (r"^g_lane\[\d+\]\.u_lane\.", "lanes"),
    (r"^u_derotator\.", "derotator"),
    (r"^u_bin_buffer\.", "bin buffer"),
    (r"^u_slicer\.", "slicer"),
    (r"^u_loop_filter\.", "loop filter"),
    (r"^u_link\.", "link"),
    (r"^u_host\.", "host"),
]
BINS = [-120, -100, -80, -60, -40, -20, 0, 20, 40, 60, 80, 100, 120]


class GapError(Exception):
    pass


def unit_of(pin, cell):
    if cell == "port":
        return "ports"
    for pattern, unit in UNITS:
        if re.match(pattern, pin):
            return unit
    return "top"


def start_kind(cell):
    if cell == "port":
        return "input"
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith("DLL"):
        return "lockup latch"
    return "register"


def end_kind(pin, cell, start_clock, end_clock):
    if cell == "port":
        return "output"
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith("ICG"):
        return "clock gate"
    if pin.endswith("/SI"):
        kind = "scan input pin"
    elif pin.endswith("/SE"):
        kind = "scan enable pin"
    else:
        kind = "register"
    if start_clock != end_clock and "-" not in (start_clock, end_clock):
        kind += f" across {start_clock} to {end_clock}"
    return kind


def read(path, period):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                match = re.search(r"period (\d+(?:\.\d+)?) ps", line)
                if not match:
                    raise GapError(f"{path}:{number}: no period in '{line}'")
                if abs(float(match.group(1)) - period) > 0.01:
                    raise GapError(f"{path}: period {match.group(1)} ps, not {period}")
                header = line[1:].strip()
                continue
            fields = line.split("\t")
            if fields[0] == "slack_ps":
                continue
            if len(fields) != 7:
                raise GapError(f"{path}:{number}: cannot read '{line}'")
            try:
                slack = float(fields[0])
            except ValueError:
                raise GapError(f"{path}:{number}: bad slack '{fields[0]}'")
            end, end_cell, start, start_cell, start_clock, end_clock = fields[1:]
            rows.append({
                "slack": slack,
                "unit": unit_of(end, end_cell),
                "kind": f"{start_kind(start_cell)} to {end_kind(end, end_cell, start_clock, end_clock)}",
                "end": end,
                "start": start,
            })
    if header is None:
        raise GapError(f"{path}: no header line")
    if not rows:
        raise GapError(f"{path}: no endpoints")
    return header, rows


def histogram(rows):
    counts = Counter()
    for row in rows:
        for edge in BINS:
            if row["slack"] < edge:
                counts[edge] += 1
                break
        else:
            counts[None] += 1
    lines = []
    low = None
    for edge in BINS + [None]:
        label = (f"< {edge}" if low is None else f"{low} to {edge}") if edge is not None else f">= {BINS[-1]}"
        lines.append(f"  {label:>12s} ps  {counts[edge]:6d}  {'#' * min(60, (counts[edge] + 9) // 10)}")
        low = edge
    return lines


def report(path, period, worst):
    header, rows = read(path, period)
    failing = [row for row in rows if row["slack"] < 0]
    print(f"== {path}: {header}")
    print(f"endpoints under {period:g} ps: {len(rows)}; failing: {len(failing)}; "
          f"worst {min(row['slack'] for row in rows):.1f} ps; "
          f"total negative {sum(row['slack'] for row in failing):.1f} ps")
    groups = defaultdict(list)
    for row in failing:
        groups[(row["unit"], row["kind"])].append(row)
    print(f"{'unit':12s} {'kind':48s} {'failing':>7s} {'worst':>8s} {'total':>9s}")
    for (unit, kind), members in sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1])):
        print(f"{unit:12s} {kind:48s} {len(members):7d} {min(r['slack'] for r in members):8.1f} "
              f"{sum(r['slack'] for r in members):9.1f}")
    print("slack histogram of the endpoints under the period:")
    for line in histogram(rows):
        print(line)
    print(f"worst {worst} endpoints:")
    for row in sorted(rows, key=lambda r: r["slack"])[:worst]:
        print(f"  {row['slack']:7.1f}  {row['unit']:11s} {row['start']} -> {row['end']}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True, help="clk's period in ps")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    try:
        for path in args.reports:
            report(path, args.period, args.worst)
    except (GapError, OSError) as error:
        print(f"gap: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
