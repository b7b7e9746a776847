#!/usr/bin/env python3

import argparse
import glob
import math
import os
import re
import sys

PORT_EDGES = {
    "bin_": "west",
    "sym_": "east",
    "ahb_": "north",
    "clk": "north",
    "hclk": "north",
    "rst_n": "north",
    "hresetn": "north",
    "scan_": "south",
}

# Output pin to input pin along a scan chain, by cell family.
CHAIN_PINS = {
    "SDFH": ("QN", "SI"),
    "DLL": ("Q", "D"),
    "BUF": ("Y", "A"),
    "HB": ("Y", "A"),
    "INV": ("Y", "A"),
}


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+|\{[^}]*\})")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(platform_dir):
    sizes = {}
    for path in glob.glob(os.path.join(platform_dir, "lef", "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "routes": set()}
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    xs, ys = [], []
    for x, y, count_x, count_y, step_x, step_y in rows:
        xs += [int(x), int(x) + int(count_x) * int(step_x)]
        ys += [int(y), int(y) + max(int(count_y), 1) * 270]
    design["core"] = [min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / scale,
                "y": int(y) / scale, "orient": orient}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if name and place:
            design["pins"][unescape(name.group(1))] = {
                "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale,
                "layer": layer.group(1) if layer else None,
                "use": use.group(1) if use else "SIGNAL"}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        terms = re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0])
        design["nets"][unescape(name.group(1))] = [
            (unescape(inst), unescape(pin)) for inst, pin in terms]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", entry):
            design["routes"].add(layer)
    return design


def layer_number(layer):
    return int(re.sub(r"\D", "", layer))


class Checker:
    def __init__(self):
        self.misses = 0

    def report(self, name, misses, detail):
        state = "PASS" if not misses else "FAIL"
        print(f"{state} {name}: {detail}")
        for miss in misses[:10]:
            print(f"     {miss}")
        if len(misses) > 10:
            print(f"     and {len(misses) - 10} more")
        self.misses += len(misses)


def check_utilization(checker, design, sizes, settings):
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if component["master"].startswith("fakeram"):
            macro_area += width * height
        elif not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["target_utilization"])
    low = target - float(settings["utilization_tolerance"])
    high = float(settings["max_utilization"])
    misses = []
    if not low <= utilization <= high:
        misses.append(f"utilization {utilization:.3f} outside {low:.3f} to {high:.3f}")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if abs(aspect - float(settings["aspect_ratio"])) > 0.1 * float(settings["aspect_ratio"]):
        misses.append(f"aspect ratio {aspect:.2f}")
    checker.report("utilization", misses,
                   f"{utilization:.3f} of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core"
                   f" ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros), aspect {aspect:.2f}")


def macros_of(design):
    return {name: component for name, component in design["components"].items()
            if component["master"].startswith("fakeram")}


def check_keepouts(checker, design, sizes, settings):
    halo_x = float(settings["macro_halo"])
    halo_y = float(settings["macro_halo_y"])
    boxes = []
    for name, macro in macros_of(design).items():
        width, height = sizes[macro["master"]]
        boxes.append((name, macro["x"] - halo_x, macro["y"] - halo_y,
                      macro["x"] + width + halo_x, macro["y"] + height + halo_y))
    misses = []
    for name, component in design["components"].items():
        if component["master"].startswith("fakeram"):
            continue
        width, height = sizes[component["master"]]
        x1, y1 = component["x"], component["y"]
        x2, y2 = x1 + width, y1 + height
        for macro, bx1, by1, bx2, by2 in boxes:
            if x1 < bx2 - 1e-3 and x2 > bx1 + 1e-3 and y1 < by2 - 1e-3 and y2 > by1 + 1e-3:
                misses.append(f"{name} inside the halo of {macro}")
    checker.report("keep-outs", misses, f"{len(boxes)} macros, halo {halo_x} x {halo_y} um")


def check_pins(checker, design, settings):
    die = design["die"]
    top = layer_number(settings["top_signal_layer"])
    misses = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = next((edge for prefix, edge in PORT_EDGES.items()
                     if name == prefix or (prefix.endswith("_") and name.startswith(prefix))), None)
        if edge is None:
            misses.append(f"{name} has no edge in the pin plan")
            continue
        count += 1
        found = {"west": abs(pin["x"] - die[0]) < 0.5, "east": abs(pin["x"] - die[2]) < 0.5,
                 "south": abs(pin["y"] - die[1]) < 0.5, "north": abs(pin["y"] - die[3]) < 0.5}
        if not found[edge]:
            misses.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the {edge} edge")
        if pin["layer"] and layer_number(pin["layer"]) > top:
            misses.append(f"{name} on {pin['layer']}")
    checker.report("pin sides", misses, f"{count} signal pins")


def check_macro_placement(checker, design, sizes):
    misses = []
    core_x1, core_y1, core_x2, core_y2 = design["core"]
    macros = macros_of(design)
    boxes = []
    for name, macro in sorted(macros.items()):
        width, height = sizes[macro["master"]]
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        if macro["status"] != "FIXED":
            misses.append(f"{name} is {macro['status']}, not FIXED")
        if box[0] < core_x1 or box[1] < core_y1 or box[2] > core_x2 or box[3] > core_y2:
            misses.append(f"{name} lies outside the core")
        for other, other_box in boxes:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                misses.append(f"{name} overlaps {other}")
        boxes.append((name, box))
    checker.report("macro placement", misses, f"{len(macros)} macros fixed inside the core, none overlapping")


def check_orientation(checker, design):
    # Every macro has its pins on the west edge of its own view, and the
    # logic that it serves lies east of it.
    misses = []
    macros = macros_of(design)
    for name, macro in macros.items():
        if macro["orient"] not in ("FN", "S"):
            misses.append(f"{name} is {macro['orient']}, pins not facing east")
    checker.report("macro orientation", misses, f"{len(macros)} macros, pins east")


def check_chains(checker, design, settings):
    drivers = {}
    loads = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, {}).get("master", "")
            family = next((family for family in CHAIN_PINS if master.startswith(family)), None)
            if family and pin == CHAIN_PINS[family][0]:
                drivers[net] = inst
            if family and pin == CHAIN_PINS[family][1]:
                loads[inst] = net
    net_of_pin = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                net_of_pin[pin] = net

    chains = int(settings["scan_chains"])
    lengths = []
    misses = []
    seen = set()
    for chain in range(chains):
        net = net_of_pin.get(f"scan_out[{chain}]")
        start = net_of_pin.get(f"scan_in[{chain}]")
        length = 0
        while net is not None and net != start:
            inst = drivers.get(net)
            if inst is None or inst in seen:
                break
            seen.add(inst)
            if design["components"][inst]["master"].startswith("SDFH"):
                length += 1
            net = loads.get(inst)
        if net != start or length == 0:
            misses.append(f"chain {chain} does not reach scan_in[{chain}] from scan_out[{chain}]")
        lengths.append(length)
    flops = [name for name, component in design["components"].items()
             if component["master"].startswith("SDFH")]
    unchained = [name for name in flops if name not in seen]
    if unchained:
        misses.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    plain = [name for name, component in design["components"].items()
             if component["master"].startswith("DFF")]
    if plain:
        misses.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        misses.append(f"chains from {min(lengths)} to {max(lengths)} flops")
    detail = f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} scan flops"
    checker.report("scan chains", misses, detail)


def check_layers(checker, design, settings):
    top = layer_number(settings["top_signal_layer"])
    misses = []
    for key in ("signal_layers", "clock_layers"):
        high = settings[key].split("-")[-1]
        if layer_number(high) > top:
            misses.append(f"{key} reaches {high}")
    for layer in sorted(design["routes"]):
        if layer_number(layer) > top:
            misses.append(f"signal wiring on {layer}")
    checker.report("routing layers", misses,
                   f"signals {settings['signal_layers']}, clocks {settings['clock_layers']},"
                   f" top {settings['top_signal_layer']}")


def check_slices(checker, design, sites_path, settings):
    tolerance = float(settings["slice_tolerance"])
    misses = []
    planned = set()
    worst = 0.0
    with open(sites_path) as handle:
        next(handle)
        for line in handle:
            name, register, bit, lane, x, y = line.rstrip("\n").split("\t")
            name = unescape(name)
            planned.add(name)
            component = design["components"].get(name)
            if component is None:
                misses.append(f"{name} is missing")
                continue
            distance = math.hypot(component["x"] - float(x), component["y"] - float(y))
            worst = max(worst, distance)
            if distance > tolerance:
                misses.append(f"{name} is {distance:.2f} um from its site")
    lane_flops = [name for name, component in design["components"].items()
                  if re.match(r"g_lane\[\d\]\.u_lane\.", name) and component["master"].startswith("SDFH")]
    unplanned = [name for name in lane_flops if name not in planned]
    if unplanned:
        misses.append(f"{len(unplanned)} lane flops have no site, such as {unplanned[0]}")
    checker.report("slice plan", misses,
                   f"{len(planned)} sites, worst distance {worst:.3f} um, limit {tolerance} um")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed DEF.")
    parser.add_argument("--def", dest="def_file", default="build/layout/repair.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sites", default="build/layout/slice_sites.tsv")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    for path in (args.def_file, args.settings, args.sites):
        if not os.path.exists(path):
            print(f"FAIL input: {path} does not exist")
            return 1
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.platform)
    design = read_def(args.def_file)

    checker = Checker()
    check_utilization(checker, design, sizes, settings)
    check_keepouts(checker, design, sizes, settings)
    check_pins(checker, design, settings)
    check_macro_placement(checker, design, sizes)
    check_orientation(checker, design)
    check_chains(checker, design, settings)
    check_layers(checker, design, settings)
    check_slices(checker, design, args.sites, settings)
    print(f"{checker.misses} misses")
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main())
