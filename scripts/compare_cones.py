#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG)|^fakeram")
TRANSPARENT = re.compile(r"^(BUF|HB)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[[^\]]*\])?)\s*\)")


def read_netlist(path):
    """Cells by name, each with its master and pin-to-net map, and the driver of each net."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    cells = {}
    drivers = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "assign", "endmodule", "inout"):
            continue
        match = STATEMENT.match(statement + ";")
        if not match:
            continue
        master, name, pins_text = match.groups()
        name = name.strip().lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(pins_text)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    if not cells:
        raise ValueError(f"{path}: no cell read")
    return cells, drivers


def source(net, cells, drivers):
    """The cell pin that drives a net, looking through buffers and delay cells."""
    while net in drivers:
        name, pin = drivers[net]
        master, pins = cells[name]
        if not TRANSPARENT.match(master):
            return name, pin
        net = pins.get("A")
    return ("port", net)


def cone(register, cells, drivers):
    """Every logic cell in the fan-in of a register's data pin, back to registers, macros and ports."""
    master, pins = cells[register]
    seen = {}
    stack = [source(pins["D"], cells, drivers)]
    while stack:
        name, pin = stack.pop()
        if name == "port" or name in seen:
            continue
        master, cell_pins = cells[name]
        if SEQUENTIAL.match(master):
            continue
        inputs = {}
        for input_pin, net in cell_pins.items():
            if input_pin in OUTPUT_PINS:
                continue
            inputs[input_pin] = source(net, cells, drivers)
            stack.append(inputs[input_pin])
        seen[name] = (master, tuple(sorted(inputs.items())))
    return seen


def main():
    parser = argparse.ArgumentParser(
        description="Holds the fan-in cones of registers in one netlist to those in another, cell for cell.")
    parser.add_argument("reference", help="netlist whose cones were proved before")
    parser.add_argument("netlist", help="netlist to check")
    parser.add_argument("registers", nargs="+", help="register names; * is a wildcard")
    arguments = parser.parse_args()
    try:
        reference, reference_drivers = read_netlist(arguments.reference)
        netlist, netlist_drivers = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    misses = []
    checked = 0
    for pattern in arguments.registers:
        names = sorted(name for name, (master, pins) in reference.items()
                       if SEQUENTIAL.match(master) and "D" in pins and fnmatch.fnmatchcase(name, pattern))
        if not names:
            misses.append(f"{pattern} matches no register of the reference")
        for name in names:
            if name not in netlist:
                misses.append(f"{name} missing")
                continue
            checked += 1
            before = cone(name, reference, reference_drivers)
            after = cone(name, netlist, netlist_drivers)
            if before != after:
                changed = sorted(set(before.items()) ^ set(after.items()))
                misses.append(f"{name}: {len(changed)} cells differ, such as {changed[0][0]}")
    for miss in misses[:20]:
        print(f"miss: {miss}")
    if misses:
        print(f"FAIL {len(misses)} misses in {checked} cones")
        return 1
    print(f"PASS {checked} cones equal cell for cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
