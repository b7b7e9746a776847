#!/usr/bin/env python3

import argparse
import fnmatch
import json
import re
import sys
import tomllib

VIEWS = ["gds", "lef", "liberty_ss", "liberty_ff", "netlist", "spef", "sdc_func", "sdc_shift"]
LOADED = ["platform", "lef", "liberty_ss", "liberty_ff", "netlist", "spef", "sdc_func", "sdc_shift",
          "scene_func", "scene_shift"]
CORNERS = ("ss", "ff")
SIGNOFF_TOLERANCE_PS = 1.0
EDGE_LAYERS = {"west": "pin_layer_horizontal", "east": "pin_layer_horizontal",
               "north": "pin_layer_vertical", "south": "pin_layer_vertical"}


def corner_views(corner):
    """Views and reads of a session that reads back one corner alone."""
    views = ["gds", "lef", f"liberty_{corner}", "netlist", "spef", f"sdc_func_{corner}", f"sdc_shift_{corner}"]
    return views, views[1:] + ["platform", "scene_func", "scene_shift"]


class CheckError(Exception):
    pass


# SESSION REPORT
def read_report(path):
    report = {"files": {}, "missing": [], "loaded": set(), "errors": [], "macro": None,
              "lef_pins": {}, "liberty_pins": {"ss": {}, "ff": {}}, "ports": {}, "slack": {},
              "end": False, "corner": None}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            kind = words[0] if words else ""
            try:
                if kind == "corner" and len(words) == 2 and words[1] in CORNERS and number == 1:
                    report["corner"] = words[1]
                elif kind == "file" and len(words) == 4:
                    report["files"][words[1]] = words[2]
                elif kind == "missing" and len(words) == 3:
                    report["missing"].append(f"{words[1]} ({words[2]})")
                elif kind == "loaded" and len(words) == 2:
                    report["loaded"].add(words[1])
                elif kind == "error" and len(words) >= 2:
                    report["errors"].append(f"{words[1]}: {' '.join(words[2:])}")
                elif kind == "macro" and len(words) == 5:
                    report["macro"] = (words[1], words[2], float(words[3]), float(words[4]))
                elif kind == "lef_pin" and len(words) == 9:
                    pin = report["lef_pins"].setdefault(
                        words[1], {"use": words[2], "direction": words[3].lower(), "shapes": []})
                    pin["shapes"].append((words[4], *map(float, words[5:])))
                elif kind == "liberty_pin" and len(words) == 4 and words[1] in ("ss", "ff"):
                    report["liberty_pins"][words[1]][words[2]] = words[3]
                elif kind == "port" and len(words) == 4:
                    report["ports"][words[1]] = words[3].lower()
                elif kind == "slack" and len(words) == 5 and words[2] in ("ss", "ff") \
                        and words[3] in ("max", "min"):
                    report["slack"][(words[1], words[2], words[3])] = float(words[4])
                elif kind == "end" and len(words) == 1:
                    report["end"] = True
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not report["end"]:
        raise CheckError(f"{path}: the session stopped before its end line")
    corner = report["corner"]
    if corner:
        other = [f"slack {' '.join(key)}" for key in report["slack"] if key[1] != corner]
        other += [f"pins of the {name} model" for name in CORNERS if name != corner and report["liberty_pins"][name]]
        if other:
            raise CheckError(f"{path}: the session of corner {corner} reports another corner ({other[0]})")
    return report


def merge_corners(reports):
    """One report of the views from the sessions of each corner."""
    corners = [report["corner"] for report in reports]
    if None in corners:
        raise CheckError("a report of one corner is mixed with a report of both")
    for corner in CORNERS:
        if corners.count(corner) != 1:
            raise CheckError(f"{corners.count(corner)} read-back reports of corner {corner}, not 1")
    by_corner = {report["corner"]: report for report in reports}
    first, second = (by_corner[corner] for corner in CORNERS)
    merged = dict(first)
    merged["files"] = {**second["files"], **first["files"]}
    merged["loaded"] = first["loaded"] | second["loaded"]
    merged["liberty_pins"] = {corner: by_corner[corner]["liberty_pins"][corner] for corner in CORNERS}
    merged["slack"] = {**first["slack"], **second["slack"]}
    misses = []
    for key, label in (("macro", "abstract"), ("lef_pins", "LEF pins"), ("ports", "netlist ports")):
        if first[key] != second[key]:
            misses.append(f"the {label} differ between the sessions of {' and '.join(CORNERS)}")
    return merged, misses


# PORT PLAN
def read_port_table(path):
    """Port, direction and edge of every bit, from the Ports table of the interface note."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    try:
        start = lines.index("Ports")
    except ValueError:
        raise CheckError(f"{path}: no Ports section")
    rows = []
    for number in range(start + 2, len(lines)):
        text = lines[number]
        if re.fullmatch(r"\S.*", text) and rows:
            break
        if not text.strip() or text.strip().startswith(".. list-table") or text.strip().startswith(":header-rows"):
            continue
        match = re.fullmatch(r"   \* - (.*)", text)
        if match:
            rows.append([match[1].strip()])
            continue
        match = re.fullmatch(r"     - ?(.*)", text)
        if match and rows:
            rows[-1].append(match[1].strip())
            continue
        if re.fullmatch(r"       \S.*", text) and rows:
            continue
        raise CheckError(f"{path}:{number + 1}: cannot read '{text}'")
    if not rows:
        raise CheckError(f"{path}: empty Ports table")
    header = rows[0]
    for column in ("Port", "Dir", "Width", "Edge"):
        if column not in header:
            raise CheckError(f"{path}: Ports table has no {column} column")
    plan = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"{path}: row {row[0]} has {len(row)} cells, not {len(header)}")
        cell = dict(zip(header, row))
        name = re.fullmatch(r"``(\w+)``", cell["Port"])
        if not name or cell["Dir"] not in ("in", "out") or not cell["Width"].isdigit() \
                or cell["Edge"] not in EDGE_LAYERS:
            raise CheckError(f"{path}: cannot read the row of {cell['Port']}")
        width = int(cell["Width"])
        direction = "input" if cell["Dir"] == "in" else "output"
        bits = [name[1]] if width == 1 else [f"{name[1]}[{bit}]" for bit in range(width)]
        for bit in bits:
            plan[bit] = {"direction": direction, "edge": cell["Edge"]}
    return plan


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)", line.strip())
            if match:
                settings[match[1]] = match[2]
    return settings


# LIBERTY
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|[(){}:;,]|[^\s(){}:;,"\\]+|\s+', re.S)


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}:{line}: cannot read '{text[position:match.start()]}'")
        token = match.group(0)
        if not (token.startswith("/*") or token.startswith("\\") or token.isspace()):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    if position != len(text):
        raise CheckError(f"{path}:{line}: cannot read the end of the file")
    tokens.append(("", line))
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


def parse_liberty(path):
    tokens = tokenize(path)
    index = 0

    def fail(message):
        token, line = tokens[index]
        raise CheckError(f"{path}:{line}: {message} at '{token}'")

    def word():
        nonlocal index
        token = tokens[index][0]
        if not token or token in "(){}:;,":
            fail("expected a name or value")
        index += 1
        return token.strip('"')

    def expect(symbol):
        nonlocal index
        if tokens[index][0] != symbol:
            fail(f"expected '{symbol}'")
        index += 1

    def body(group):
        nonlocal index
        while tokens[index][0] != "}":
            name = word()
            if tokens[index][0] == ":":
                index += 1
                value = word()
                expect(";")
                group.attributes[name] = value
            elif tokens[index][0] == "(":
                index += 1
                args = []
                while tokens[index][0] != ")":
                    args.append(word())
                    if tokens[index][0] == ",":
                        index += 1
                expect(")")
                if tokens[index][0] == "{":
                    index += 1
                    child = Group(name, args)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    expect(";")
                    group.attributes.setdefault(name, []).append(args)
            else:
                fail("expected ':' or '('")

    name = word()
    if name != "library":
        fail("expected a library group")
    expect("(")
    library = Group("library", [word()])
    expect(")")
    expect("{")
    body(library)
    expect("}")
    if tokens[index][0]:
        fail("text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.split(",")]


def table(library, group):
    """The axes, as (variable, index), and the rows of a table, taken with its template."""
    template = library.find("lu_table_template", group.args[0])
    if not template:
        raise CheckError(f"{group.kind} uses an unknown template {group.args[0]}")
    template = template[0]
    axes = []
    for axis in ("1", "2"):
        variable = template.attributes.get(f"variable_{axis}")
        values = group.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
        if variable and not values:
            raise CheckError(f"{group.kind} table has no index_{axis}")
        if variable:
            axes.append((variable, numbers(values[0][0])))
    if not axes:
        raise CheckError(f"template {group.args[0]} has no variables")
    if "values" not in group.attributes:
        raise CheckError(f"{group.kind} table without values")
    rows = [numbers(row) for row in group.attributes["values"][0]]
    shape = [1, len(axes[0][1])] if len(axes) == 1 else [len(axes[0][1]), len(axes[1][1])]
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise CheckError(f"{group.kind} table does not fit its template {group.args[0]}")
    return axes, rows


def interpolate(points, values, at):
    if at <= points[0]:
        return values[0]
    for left in range(len(points) - 1):
        if at <= points[left + 1]:
            share = (at - points[left]) / (points[left + 1] - points[left])
            return values[left] + share * (values[left + 1] - values[left])
    return values[-1]


def clock_tree_delay(library, cell, clock):
    """Mean of the model's least and greatest clock tree delay, by clock transition at the port."""
    pin = cell.find("pin", clock)
    if not pin:
        raise CheckError(f"model has no pin {clock}")
    tables = {}
    for timing in pin[0].find("timing"):
        kind = timing.attributes.get("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            for edge in timing.find("cell_rise"):
                axes, rows = table(library, edge)
                if [name for name, _ in axes] != ["input_net_transition"]:
                    raise CheckError(f"{clock} {kind} is not a table of the clock transition")
                tables[kind] = (axes[0][1], rows[0])
    if len(tables) != 2:
        raise CheckError(f"model has no clock tree delays on {clock}")

    def mean(transition):
        return sum(interpolate(*tables[kind], transition) for kind in tables) / 2

    return mean


def port_arcs(library, cell, port, clock, kinds):
    """Every table of the timing groups of one kind from the clock to a pin."""
    pin = cell.find("pin", port)
    if not pin:
        for bus in cell.find("bus"):
            pin = bus.find("pin", port)
            if pin:
                break
    if not pin:
        raise CheckError(f"model has no pin {port}")
    found = []
    for timing in pin[0].find("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") not in kinds:
            continue
        for group in timing.groups:
            if group.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                found.append(table(library, group))
    if not found:
        raise CheckError(f"model has no {' or '.join(kinds)} arc from {clock} to {port}")
    return found


# BUDGETS
def read_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    timing = limits.get("timing", {})
    clocks = [clock for clock in timing.get("clock", []) if "func" in clock.get("modes", [])]
    ports = [port for port in timing.get("port", []) if "func" in port.get("modes", [])]
    if not clocks or not ports:
        raise CheckError(f"{path}: no func clocks or ports under [timing]")
    return clocks, ports


def budget(ports, name, key):
    for entry in ports:
        if fnmatch.fnmatch(name, entry["name"]) and key in entry:
            return entry
    raise CheckError(f"no {key} budget covers {name}")


def input_margins(library, cell, inputs, clock, period, uncertainty, low, high, kind):
    """Setup (kind max) or hold (kind min) margin of each input against its budget, in ps."""
    delay = clock_tree_delay(library, cell, clock)
    margins = {}
    for port in inputs:
        worst = None
        for axes, rows in port_arcs(library, cell, port, clock,
                                    ["setup_rising"] if kind == "max" else ["hold_rising"]):
            if [name for name, _ in axes] != ["related_pin_transition", "constrained_pin_transition"]:
                raise CheckError(f"{port}: constraint table with axes {[name for name, _ in axes]}")
            for transition, row in zip(axes[0][1], rows):
                if kind == "max":
                    margin = period - uncertainty - high - (delay(transition) + max(row))
                else:
                    margin = delay(transition) + low - uncertainty - max(row)
                worst = margin if worst is None else min(worst, margin)
        margins[port] = worst
    return margins


def output_margins(library, cell, outputs, clock, period, uncertainty, low, high, kind, load):
    """Setup (kind max) or hold (kind min) margin of each output against its budget, at its load."""
    delay = clock_tree_delay(library, cell, clock)
    margins = {}
    for port in outputs:
        worst = None
        for axes, rows in port_arcs(library, cell, port, clock, ["rising_edge"]):
            if [name for name, _ in axes] != ["input_net_transition", "total_output_net_capacitance"]:
                raise CheckError(f"{port}: delay table with axes {[name for name, _ in axes]}")
            for transition, row in zip(axes[0][1], rows):
                arrival = interpolate(axes[1][1], row, load) - delay(transition)
                if kind == "max":
                    margin = period - uncertainty - high - arrival
                else:
                    margin = arrival - low - uncertainty
                worst = margin if worst is None else min(worst, margin)
        margins[port] = worst
    return margins


# CHECKS
def check_files(report, views=VIEWS, loaded=LOADED, title="VIEWS"):
    misses = list(report["missing"]) + list(report["errors"])
    misses += [f"{view}: not in the session report" for view in views
               if view not in report["files"] and not any(miss.startswith(view + " ") for miss in report["missing"])]
    noted = report["missing"] + report["errors"]
    misses += [f"{view}: not read" for view in loaded if view not in report["loaded"]
               and not any(entry.startswith(view + " ") or entry.startswith(view + ":") for entry in noted)]
    print(title)
    width = max(11, *map(len, views))
    for view in views:
        state = "loaded" if view in report["loaded"] else ("present" if view in report["files"] else "MISSING")
        if view == "gds" and view in report["files"]:
            state = "present, not read"
        print(f"  {view:{width}s} {report['files'].get(view, '-'):40s} {state}")
    for miss in misses:
        print(f"  MISS {miss}")
    return misses


def check_pins(report, plan, settings):
    misses = []
    macro = report["macro"]
    if macro is None:
        return ["no abstract of meq in the LEF"]
    name, kind, width, height = macro
    if kind != "BLOCK":
        misses.append(f"{name} is of class {kind}, not BLOCK")
    for key in sorted(set(EDGE_LAYERS.values())):
        if key not in settings:
            raise CheckError(f"the settings have no {key}")
    tolerance = 0.001
    sources = {"netlist": report["ports"], "LEF": {pin: entry["direction"] for pin, entry in
                                                 report["lef_pins"].items() if entry["use"] not in ("POWER", "GROUND")},
               "SS model": report["liberty_pins"]["ss"], "FF model": report["liberty_pins"]["ff"]}
    for source, ports in sources.items():
        for port, entry in plan.items():
            if port not in ports:
                misses.append(f"{port} missing from the {source}")
            elif ports[port] != entry["direction"]:
                misses.append(f"{port} is {ports[port]} in the {source}, {entry['direction']} in the plan")
        misses += [f"{port} in the {source} is not in the plan" for port in ports if port not in plan]
    counts = {}
    for port, entry in plan.items():
        edge = entry["edge"]
        layer = settings.get(EDGE_LAYERS[edge])
        count = counts.setdefault(edge, [layer, 0, 0, 0])
        count[1] += 1
        shapes = report["lef_pins"].get(port, {}).get("shapes", [])
        if not shapes:
            continue
        on_edge = {"west": lambda s: s[1] <= tolerance, "east": lambda s: s[3] >= width - tolerance,
                   "south": lambda s: s[2] <= tolerance, "north": lambda s: s[4] >= height - tolerance}[edge]
        if any(on_edge(shape) for shape in shapes):
            count[2] += 1
        else:
            misses.append(f"{port} has no shape on the {edge} edge")
        if all(shape[0] == layer for shape in shapes):
            count[3] += 1
        else:
            misses.append(f"{port} is on {', '.join(sorted({shape[0] for shape in shapes}))}, not {layer}")
    print(f"PINS ({name}, {kind}, {width:.3f} x {height:.3f} um)")
    print("  edge   layer  ports  on edge  on layer")
    for edge, (layer, total, on_edge, on_layer) in counts.items():
        print(f"  {edge:6s} {layer:6s} {total:5d}  {on_edge:7d}  {on_layer:8d}")
    print("  " + ", ".join(f"{source} {len(ports)}" for source, ports in sources.items())
          + f", plan {len(plan)}")
    return misses


def print_margins(label, budget_text, margins):
    port, worst = min(margins.items(), key=lambda item: item[1])
    state = "MISS" if worst < 0 else "met"
    print(f"  {label:22s} {budget_text:>10s}  {len(margins):5d}  {worst:9.1f}  {port:16s} {state}")
    return [f"{label}: {port} misses its budget by {-worst:.1f} ps"] if worst < 0 else []


def check_budgets(report, plan, limits_path):
    clocks, ports = read_limits(limits_path)
    clock = next((entry for entry in clocks if entry["name"] == "clk"), None)
    if clock is None:
        raise CheckError(f"{limits_path}: no func clock clk")
    period = 1000 * clock["period_ns"]
    hold_uncertainty, setup_uncertainty = (1000 * value for value in clock["uncertainty_ns"])
    inputs = [port for port, entry in plan.items() if port.startswith("bin_")]
    outputs = [port for port, entry in plan.items() if port.startswith("sym_")]
    if not inputs or not outputs:
        raise CheckError("the plan has no bin_ inputs or no sym_ outputs")
    input_budget = budget(ports, inputs[0], "input_ns")
    output_budget = budget(ports, outputs[0], "output_ns")
    input_low, input_high = (1000 * value for value in input_budget["input_ns"])
    output_low, output_high = (1000 * value for value in output_budget["output_ns"])
    load = output_budget["load_ff"]

    misses = []
    for corner, kind, uncertainty in (("ss", "max", setup_uncertainty), ("ff", "min", hold_uncertainty)):
        library = parse_liberty(report["files"][f"liberty_{corner}"])
        cell = library.find("cell", "meq")
        if not cell:
            raise CheckError(f"{report['files'][f'liberty_{corner}']}: no cell meq")
        cell = cell[0]
        delay = clock_tree_delay(library, cell, "clk")
        print(f"{'SETUP AT SS' if kind == 'max' else 'HOLD AT FF'} (clk {period:.0f} ps, "
              f"uncertainty {uncertainty:.0f} ps, L {delay(0):.1f} ps at an ideal edge, outputs at {load:g} fF)")
        print("  arcs                       budget  ports    margin  worst port")
        margins = input_margins(library, cell, inputs, "clk", period, uncertainty, input_low, input_high, kind)
        label = "bin_ setup" if kind == "max" else "bin_ hold"
        misses += print_margins(label, f"{(input_high if kind == 'max' else input_low):.0f} ps", margins)
        margins = output_margins(library, cell, outputs, "clk", period, uncertainty,
                                 output_low, output_high, kind, load)
        misses += print_margins("sym_ clock to output",
                                f"{(output_high if kind == 'max' else output_low):.0f} ps", margins)
    return misses


# SIGN-OFF
def check_signoff(slack, path):
    """Read-back slack of each mode, corner and side against sign-off's figure of the same layout."""
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    misses = []
    print(f"READ-BACK AGAINST SIGN-OFF ({path}, ps)")
    print("  mode   corner  check  read-back  sign-off  difference")
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            for side, check in (("max", "setup"), ("min", "hold")):
                name = f"{check}_slack_{mode}_{corner.upper()}_ns"
                if not isinstance(figures.get(name), (int, float)):
                    raise CheckError(f"{path}: no figure {name}")
                signoff = 1000 * figures[name]
                difference = slack[(mode, corner, side)] - signoff
                state = "MISS" if abs(difference) > SIGNOFF_TOLERANCE_PS else "met"
                print(f"  {mode:6s} {corner.upper():7s} {check:5s}  {slack[(mode, corner, side)]:9.2f}"
                      f"  {signoff:8.2f}  {difference:+10.2f}  {state}")
                if state == "MISS":
                    misses.append(f"{mode} {corner.upper()} {check}: read-back {slack[(mode, corner, side)]:.2f} ps, "
                                  f"sign-off {signoff:.2f} ps, more than {SIGNOFF_TOLERANCE_PS:g} ps apart")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Read-back check of the hand-off views.")
    parser.add_argument("--report", action="append",
                        help="session report; give one report of each corner for views read back a corner a session")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/meq.limits.toml")
    parser.add_argument("--signoff", help="sign-off's report.json of the same layout, whose slack the read-back must give")
    args = parser.parse_args()

    misses = []
    try:
        paths = args.report or ["build/layout/check_views.rpt"]
        for path in paths + [args.interface, args.settings, args.limits] + ([args.signoff] if args.signoff else []):
            open(path).close()
        reports = [read_report(path) for path in paths]
        plan = read_port_table(args.interface)
        settings = read_settings(args.settings)
        if len(reports) == 1 and reports[0]["corner"] is None:
            report = reports[0]
            misses += check_files(report)
        else:
            for each in reports:
                views, loaded = corner_views(each["corner"]) if each["corner"] else (VIEWS, LOADED)
                misses += check_files(each, views, loaded, f"VIEWS, {str(each['corner']).upper()} SESSION")
            report, differences = merge_corners(reports)
            misses += differences
        misses += check_pins(report, plan, settings)
        if any(f"liberty_{corner}" not in report["loaded"] for corner in ("ss", "ff")):
            raise CheckError("a timing model did not load, so its arcs are not compared")
        misses += check_budgets(report, plan, args.limits)
        slack = report["slack"]
        expected = [(mode, corner, side) for mode in ("func", "shift") for corner in ("ss", "ff")
                    for side in ("max", "min")]
        if any(key not in slack for key in expected):
            raise CheckError("the session report has no slack of every mode and corner")
        print("SLACK OF THE READ-BACK NETLIST, SPEF AND SDC (ps)")
        for mode in ("func", "shift"):
            for corner in ("ss", "ff"):
                print(f"  {mode:5s} {corner.upper()}  setup {slack[(mode, corner, 'max')]:9.2f}"
                      f"  hold {slack[(mode, corner, 'min')]:7.2f}")
        if args.signoff:
            misses += check_signoff(slack, args.signoff)
    except (CheckError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError, KeyError, IndexError,
            ValueError) as error:
        print(f"check views: {error}")
        print("CHECK VIEWS FAIL")
        return 1

    for miss in misses[:20]:
        print(f"MISS {miss}")
    if len(misses) > 20:
        print(f"and {len(misses) - 20} more")
    if misses:
        print(f"CHECK VIEWS FAIL ({len(misses)} misses)")
        return 1
    print("CHECK VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
