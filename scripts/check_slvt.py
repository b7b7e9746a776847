#!/usr/bin/env python3

import argparse
import re
import sys

SLVT_LIMIT = 0.28

CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def masters_from_def(path):
    masters = []
    inside = False
    expected = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if text.startswith("COMPONENTS "):
                match = re.match(r"COMPONENTS (\d+) ;$", text)
                if not match:
                    raise CheckError(f"{path}:{number}: cannot read '{text}'")
                expected = int(match.group(1))
                inside = True
            elif text == "END COMPONENTS":
                inside = False
            elif inside and text.startswith("- "):
                words = text.split()
                if len(words) < 3:
                    raise CheckError(f"{path}:{number}: cannot read '{text}'")
                masters.append(words[2])
    if expected is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if len(masters) != expected:
        raise CheckError(f"{path}: {len(masters)} components read, header says {expected}")
    return masters


def masters_from_verilog(path):
    masters = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    modules = 0
    with open(path) as handle:
        for line in handle:
            match = statement.match(line)
            if not match:
                continue
            if match.group(1) == "module":
                modules += 1
            elif match.group(1) not in keywords:
                masters.append(match.group(1))
    if modules != 1:
        raise CheckError(f"{path}: {modules} modules, expected one flat netlist")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or DEF.")
    parser.add_argument("layout", help="netlist (.v) or placed DEF (.def)")
    parser.add_argument("--macro", action="append", default=[], help="macro master, left out of the count")
    args = parser.parse_args()

    try:
        if args.layout.endswith(".def"):
            masters = masters_from_def(args.layout)
        else:
            masters = masters_from_verilog(args.layout)
    except (CheckError, OSError) as error:
        print(f"slvt: {error}")
        print("SLVT CHECK FAIL")
        return 1

    # COUNT
    # Taps, fillers and decaps carry no logic and are left out. Any master
    # that is neither a cell of the kit nor a listed macro stops the check.
    counts = {}
    unknown = set()
    for master in masters:
        if master in args.macro or PHYSICAL_ONLY.match(master):
            continue
        match = CELL_NAME.match(master)
        if not match:
            unknown.add(master)
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if unknown:
        print(f"slvt: unknown masters {', '.join(sorted(unknown)[:8])}")
        print("SLVT CHECK FAIL")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("slvt: no standard cells found")
        print("SLVT CHECK FAIL")
        return 1

    share = counts.get("SL", 0) / total
    for flavor, label in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"), ("SRAM", "SRAM")):
        if flavor in counts:
            print(f"{label:5s} {counts[flavor]:7d}  {100 * counts[flavor] / total:5.1f}%")
    print(f"total {total:7d}")
    if share > SLVT_LIMIT:
        print(f"SLVT CHECK FAIL ({100 * share:.1f}% of cells, limit {100 * SLVT_LIMIT:.0f}%)")
        return 1
    print(f"SLVT CHECK PASS ({100 * share:.1f}% of cells, limit {100 * SLVT_LIMIT:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
