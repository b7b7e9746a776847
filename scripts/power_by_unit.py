#!/usr/bin/env python3
"""Logic power of a layout by unit, from sign-off's power/instances.tsv.

A named instance belongs to the unit in its name. An unnamed cell of the
netlist belongs to the unit whose registers it drives, found by walking the
netlist forward to the first registers; where it reaches several units, the
one with the most such registers wins. Clock tree buffers, setup repair
buffers and hold cells are kept apart.
"""

import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
REGISTER = ("SDF", "DFF", "DLL", "ICG", "fakeram")
UNIT = re.compile(r"(g_lane\[\d\]\.u_lane|u_\w+)")


def read_netlist(path):
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = cell
        for pin in PIN.finditer(body):
            net = pin.group(2).strip()
            if pin.group(1) in OUTPUTS:
                drives[name].append(net)
            else:
                loads[net].append(name)
    if not cells:
        raise ValueError(f"{path}: no instances read")
    return cells, drives, loads


def unit_of(name):
    match = UNIT.match(name.replace("\\", ""))
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the layout's netlist, as sign-off read it")
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    args = parser.parse_args()
    try:
        cells, drives, loads = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"power by unit: {error}", file=sys.stderr)
        return 1

    reached = {}

    def units_reached(start):
        found = collections.Counter()
        seen = {start}
        stack = [start]
        while stack:
            name = stack.pop()
            for net in drives.get(name, []):
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if cells.get(load, "").startswith(REGISTER):
                        unit = unit_of(load)
                        if unit:
                            found[unit] += 1
                    else:
                        stack.append(load)
        return found

    power = collections.Counter()
    rows = 0
    for row in csv.DictReader(open(args.instances), delimiter="\t"):
        rows += 1
        name, cell, watts = row["instance"], row["cell"], float(row["total_w"])
        if cell.startswith(("fakeram", "FILLER", "TAP", "DECAP")):
            continue
        if cell.startswith(("SDF", "DFF", "DLL")):
            part = "flip-flops and latches"
        elif cell.startswith("ICG"):
            part = "clock gates"
        elif name.startswith("clkbuf"):
            part = "clock tree"
        elif name.startswith("hold"):
            part = "hold cells"
        else:
            unit = unit_of(name)
            if unit is None:
                if name not in reached:
                    reached[name] = units_reached(name)
                found = reached[name]
                unit = found.most_common(1)[0][0] if found else "other"
            kind = "setup repair buffers" if name.startswith("rebuffer") else "logic"
            part = f"{re.sub(r'[0-9]', 'l', unit) if unit.startswith('g_lane') else unit} {kind}"
        power[part] += watts * 1e3
    if rows == 0:
        print(f"power by unit: {args.instances}: no rows", file=sys.stderr)
        return 1
    for part, milliwatts in power.most_common():
        print(f"{part:40s} {milliwatts:8.3f} mW")
    print(f"{'logic in all':40s} {sum(power.values()):8.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
