#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN found")
    return size, pins


def main():
    parser = argparse.ArgumentParser(
        description="Holds a LEF to a reference: the same size, and each pin with the same direction, use and shapes.")
    parser.add_argument("reference", help="LEF of the earlier release")
    parser.add_argument("layout", help="LEF to check")
    arguments = parser.parse_args()
    try:
        reference_size, reference = read_pins(arguments.reference)
        size, pins = read_pins(arguments.layout)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    misses = []
    if size != reference_size:
        misses.append(f"size {size} against {reference_size}")
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            misses.append(f"pin {name} missing")
        elif name not in reference:
            misses.append(f"pin {name} added")
        elif pins[name] != reference[name]:
            misses.append(f"pin {name} differs: {pins[name]} against {reference[name]}")
    for miss in misses[:20]:
        print(f"miss: {miss}")
    if misses:
        print(f"FAIL {len(misses)} differences in {len(reference)} pins")
        return 1
    print(f"PASS {len(pins)} pins equal in size, direction, use and shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
