#!/usr/bin/env python3
"""Signal pins of a final DEF as a table: name, layer and absolute shape.

Release 1.2 is laid out anew at release 1.0's pins. Its floorplan reads
this table, which is written from release 1.0's final DEF and committed, so
that the new layout needs no build of release 1.0.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not units or not section:
        print(f"pin table: {args.def_file}: no units or no PINS section", file=sys.stderr)
        return 1
    rows = []
    for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
        if "SPECIAL" in entry:
            continue
        name = entry.split()[0]
        layers = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
        if len(layers) != 1 or not placed or placed.group(3) != "N":
            print(f"pin table: cannot read the entry of {name}", file=sys.stderr)
            return 1
        layer, x1, y1, x2, y2 = layers[0]
        x, y = int(placed.group(1)), int(placed.group(2))
        rows.append((name, layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    print(f"# written by scripts/pin_table.py from {args.def_file}; units {units.group(1)} per micron")
    for row in rows:
        print("\t".join(str(field) for field in row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
