#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

STAGES = ["floorplan", "scan_swap", "pdn", "slice_plan", "global_place", "scan_stitch",
          "detail_place", "repair", "cts", "global_route", "detail_route", "eco", "final"]

PURPOSES = [
    ("physical", r"^(TAP_|PHY_|FILLER)"),
    ("port buffer", r"^(input|output|port_buffer)\d"),
    ("clock tree", r"^clkbuf_"),
    ("lockup latch", r"^scan_lockup_"),
    ("hold repair", r"^hold\d"),
    ("setup and electrical repair", r"^(rebuffer|split|remap|load_slew|wire|clone|gate_clone|buffer)\d*"),
]


class DefError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise DefError(f"{path}: no COMPONENTS section")
    cells = {}
    for entry in match.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"{path}: cannot read component '{entry.strip()[:60]}'")
        cells[words[1]] = words[2]
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        raise DefError(f"{path}: no NETS section")
    nets = {}
    for entry in match.group(1).split(";"):
        head = entry.split("+")[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-":
            raise DefError(f"{path}: cannot read net '{head.strip()[:60]}'")
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return cells, nets


def purpose_of(name):
    for purpose, pattern in PURPOSES:
        if re.match(pattern, name):
            return purpose
    return "other added"


def hold_targets(cells, nets):
    # Each hold cell is named by what its chain of hold cells ends at.
    pins = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            pins[inst][pin] = net

    def ends(inst, seen):
        found = []
        for load, pin in nets.get(pins[inst].get("Y"), []):
            if load == inst or load in seen:
                continue
            if load.startswith("hold") and pin == "A":
                seen.add(load)
                found += ends(load, seen)
            else:
                found.append((load, pin))
        return found

    kinds = Counter()
    for inst in cells:
        if purpose_of(inst) != "hold repair":
            continue
        loads = ends(inst, {inst})
        if not loads:
            kinds["without a load"] += 1
        elif all(pin == "SI" for _, pin in loads):
            kinds["scan inputs (shift mode)"] += 1
        elif any(cells.get(load, "").startswith("fakeram") for load, _ in loads):
            kinds["SRAM inputs"] += 1
        elif any(load == "PIN" for load, _ in loads):
            kinds["output ports"] += 1
        else:
            kinds["register data and other inputs"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Cells that the layout flow adds after synthesis, by purpose and stage.")
    parser.add_argument("layout", help="folder with the DEF of every stage")
    args = parser.parse_args()

    try:
        stages = [(stage, read_def(f"{args.layout}/{stage}.def")) for stage in STAGES]
    except (DefError, OSError) as error:
        print(f"added cells: {error}")
        return 1

    synthesized = set(stages[0][1][0])
    added = defaultdict(Counter)
    previous = set(stages[0][1][0])
    for stage, (cells, _) in stages[1:]:
        for name in set(cells) - previous:
            if name not in synthesized and purpose_of(name) != "physical":
                added[purpose_of(name)][stage] += 1
        previous = set(cells)

    cells, nets = stages[-1][1]
    final = Counter()
    for name, master in cells.items():
        purpose = purpose_of(name)
        if purpose == "other added" and name in synthesized:
            purpose = "synthesis"
        if not master.startswith("fakeram"):
            final[purpose] += 1
    shown = [stage for stage, _ in stages[1:] if any(added[p][stage] for p in added if p != "physical")]
    purposes = [p for p, _ in PURPOSES[1:]] + ["other added"]
    print("purpose".ljust(30) + "".join(stage.rjust(14) for stage in shown) + "in final".rjust(10))
    for purpose in purposes:
        print(purpose.ljust(30) + "".join(str(added[purpose][stage]).rjust(14) for stage in shown)
              + str(final[purpose]).rjust(10))
    placed = sum(count for purpose, count in final.items() if purpose != "physical")
    print(f"synthesis cells in final: {final['synthesis']}")
    print(f"placed standard cells, taps, end caps and fill left out: {placed}")
    print(f"hold repair: {final['hold repair']} cells, {100.0 * final['hold repair'] / placed:.1f}% of placed")
    for kind, count in sorted(hold_targets(cells, nets).items()):
        print(f"  hold cells ending at {kind}: {count}")
    masters = Counter(cells[name] for name in cells if purpose_of(name) == "hold repair")
    print("hold cells by master: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
