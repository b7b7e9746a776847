#!/usr/bin/env python3

import argparse
import gzip
import re
import sys


class ModelError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted):
    cells = {}
    group_pattern = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
    attribute_pattern = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        with open_text(path) as handle:
            stack = []
            cell = None
            group = None
            for line in handle:
                text = line.strip()
                opens = text.count("{")
                closes = text.count("}")
                depth = len(stack)

                # CELL AND ITS GROUPS
                match = group_pattern.match(text) if opens else None
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    if kind == "cell" and name in wanted:
                        cell = {"name": name, "pins": {}, "ff": [], "latch": [],
                                "statetable": False, "icg": None}
                        cells[name] = cell
                        group = None
                    elif cell is not None and depth == cell["depth"] + 1:
                        if kind == "pin":
                            group = {"name": name}
                            cell["pins"][name] = group
                        elif kind in ("ff", "latch"):
                            group = {"vars": [part.strip() for part in name.split(",")]}
                            cell[kind].append(group)
                        elif kind == "statetable":
                            cell["statetable"] = True
                            group = None
                        else:
                            group = None
                    if kind == "cell" and cell is not None and cell["name"] == name:
                        cell["depth"] = depth
                    stack.append(kind)
                    stack.extend(["{"] * (opens - 1))
                else:
                    stack.extend(["{"] * opens)

                # ATTRIBUTES
                if cell is not None and not opens:
                    match = attribute_pattern.match(text)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if depth == cell["depth"] + 1 and key == "clock_gating_integrated_cell":
                            cell["icg"] = value
                        elif depth == cell["depth"] + 2 and group is not None:
                            group[key] = value

                for _ in range(closes):
                    if not stack:
                        raise ModelError(f"{path}: unbalanced braces near '{text[:60]}'")
                    stack.pop()
                if cell is not None and len(stack) <= cell["depth"]:
                    cell = None
                    group = None
                elif cell is not None and len(stack) <= cell["depth"] + 1:
                    group = None
    return cells


def to_verilog(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ModelError(f"cannot read function '{expression}'")
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = token in ("(", "!") or re.match(r"\w", token)
        if previous_operand and operand_start:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "'":
            out[-1] = f"(~{out[-1]})"
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        else:
            out.append(token)
        previous_operand = token == ")" or token == "'" or bool(re.match(r"\w", token))
    return " ".join(out)


def edge(clocked_on):
    text = clocked_on.strip()
    if re.fullmatch(r"\w+", text):
        return f"posedge {text}"
    match = re.fullmatch(r"!\s*(\w+)", text)
    if match:
        return f"negedge {match.group(1)}"
    raise ModelError(f"cannot read clock '{clocked_on}'")


def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # STATE
    for storage in cell["ff"] + cell["latch"]:
        if "clear" in storage or "preset" in storage:
            raise ModelError(f"{name}: asynchronous clear or preset is not modelled")
        state, complement = storage["vars"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        if "clocked_on" in storage:
            lines.append(f"  always @({edge(storage['clocked_on'])}) {state} <= {to_verilog(storage['next_state'])};")
        else:
            lines.append(f"  always @* if ({to_verilog(storage['enable'])}) {state} = {to_verilog(storage['data_in'])};")

    # CLOCK GATE
    # Liberty gives the integrated clock gate as a state table, so the
    # latch is written here from the gate's pin roles.
    if cell["icg"] is not None:
        if cell["icg"] != "latch_posedge_precontrol":
            raise ModelError(f"{name}: clock gate kind {cell['icg']} is not modelled")
        role = {}
        for pin, data in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                        "clock_gate_test_pin", "clock_gate_out_pin"):
                if data.get(key) == "true":
                    role[key] = pin
        if len(role) != 4:
            raise ModelError(f"{name}: clock gate pins incomplete")
        clock = role["clock_gate_clock_pin"]
        lines.append("  reg enable_latched;")
        lines.append(f"  always @* if (!{clock}) enable_latched = "
                     f"{role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latched;")
    elif cell["statetable"]:
        raise ModelError(f"{name}: state table cells are not modelled")

    # OUTPUTS
    for pin in outputs:
        if pin == role_output(cell):
            continue
        function = pins[pin].get("function")
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def role_output(cell):
    if cell["icg"] is None:
        return None
    for pin, data in cell["pins"].items():
        if data.get("clock_gate_out_pin") == "true":
            return pin
    return None


def netlist_masters(path):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                masters.add(match.group(1))
    return masters


def write_models(netlist, liberty_paths, output, skip):
    masters = netlist_masters(netlist)
    physical_only = {master for master in masters if re.match(r"(TAPCELL|FILLER|DECAP)", master)}
    wanted = masters - set(skip) - physical_only
    cells = read_liberty(liberty_paths, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise ModelError(f"no Liberty cell for {', '.join(missing[:8])}")
    with open(output, "w") as handle:
        for master in sorted(physical_only):
            handle.write(f"module {master} ();\nendmodule\n")
        for name in sorted(cells):
            handle.write(model(cells[name]))
    return len(cells)


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of a netlist's cells from Liberty.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", action="append", default=[], help="master with its own model")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    try:
        count = write_models(args.netlist, args.liberty, args.out, args.skip)
    except (ModelError, OSError) as error:
        print(f"cell models: {error}", file=sys.stderr)
        return 1
    print(f"cell models: {count} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
