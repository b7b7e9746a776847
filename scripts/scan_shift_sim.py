#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

SCAN_CHAINS = 16


class CheckError(Exception):
    pass


def read_chains(path):
    flops = {}
    latches = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "domain"]:
            raise CheckError(f"{path}: unexpected header {header}")
        expected_position = {}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position, _, domain = int(fields[0]), int(fields[1]), fields[2], fields[3]
            if position != expected_position.get(chain, 0):
                raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
            expected_position[chain] = position + 1
            if domain == "lockup":
                latches[chain] = latches.get(chain, 0) + 1
            elif domain in ("clk", "hclk"):
                flops[chain] = flops.get(chain, 0) + 1
            else:
                raise CheckError(f"{path}:{number}: unknown domain '{domain}'")
    if sorted(flops) != list(range(SCAN_CHAINS)):
        raise CheckError(f"{path}: chains {sorted(flops)}, expected 0 to {SCAN_CHAINS - 1}")
    return [flops[i] for i in range(SCAN_CHAINS)], [latches.get(i, 0) for i in range(SCAN_CHAINS)]


def module_names(paths):
    names = []
    for path in paths:
        with open(path) as handle:
            names += re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)
    return names


def prepare(args, lengths):
    os.makedirs(args.work, exist_ok=True)

    # CELL MODELS
    own_models = module_names(args.model)
    cells = os.path.join(args.work, "cells.v")
    count = cell_models.write_models(args.netlist, args.liberty, cells, own_models)
    print(f"scan: {count} cell models from Liberty, {len(own_models)} own models")

    # EXPECTED LENGTHS
    package = os.path.join(args.work, "meq_scan_chains_pkg.sv")
    with open(package, "w") as handle:
        handle.write("package meq_scan_chains_pkg;\n")
        handle.write(f"  localparam int CHAINS = {SCAN_CHAINS};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n")
        handle.write("endpackage\n")

    # FILE LIST
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        for path in args.model + [cells, args.netlist, package, args.bench]:
            handle.write(os.path.abspath(path) + "\n")
    return file_list


def judge(log_path, lengths, latches):
    pattern = re.compile(r"^SCAN chain (\d+) length (-?\d+) expected (\d+) level ([01xz]) mismatches (\d+)$")
    results = {}
    passed = False
    with open(log_path) as handle:
        for line in handle:
            text = line.strip()
            if not text.startswith("SCAN"):
                continue
            match = pattern.match(text)
            if match:
                chain = int(match.group(1))
                results[chain] = (int(match.group(2)), match.group(4), int(match.group(5)))
            elif text == "SCAN PASS":
                passed = True
            elif not text.startswith("SCAN FAIL") and not text.endswith("unknown after flush"):
                raise CheckError(f"cannot read '{text}'")

    misses = 0
    print("chain  flops  lockups  measured  level  mismatches")
    for chain in range(SCAN_CHAINS):
        if chain not in results:
            print(f"{chain:5d}  {lengths[chain]:5d}  {latches[chain]:7d}  no result")
            misses += 1
            continue
        measured, level, mismatches = results[chain]
        expected_level = str(lengths[chain] % 2)
        good = measured == lengths[chain] and level == expected_level and mismatches == 0
        state = "" if good else "  MISS"
        print(f"{chain:5d}  {lengths[chain]:5d}  {latches[chain]:7d}  {measured:8d}  {level:>5}  {mismatches:10d}{state}")
        misses += 0 if good else 1
    if not passed:
        print("scan: the bench did not report SCAN PASS")
        misses += 1
    return misses


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a stitched netlist in simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitching record (scan_chains.tsv)")
    parser.add_argument("--bench", default="tests/scan/meq_scan_tb.sv")
    parser.add_argument("--model", action="append", default=[], help="own simulation model (macros)")
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--work", required=True, help="folder for the models, file list and log")
    parser.add_argument("command", nargs="+", help="simulator command after --, reading WORK/files.f")
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.chains, args.bench] + args.model + args.liberty:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        lengths, latches = read_chains(args.chains)
        prepare(args, lengths)

        # SIMULATION
        log_path = os.path.join(args.work, "scan_sim.log")
        with open(log_path, "w") as log:
            result = subprocess.run(args.command, stdout=log, stderr=subprocess.STDOUT)
        print(f"scan: simulator exit {result.returncode}, log {log_path}")

        misses = judge(log_path, lengths, latches)
        if result.returncode != 0:
            misses += 1
    except (CheckError, cell_models.ModelError, OSError) as error:
        print(f"scan: {error}")
        print("SCAN CHECK FAIL")
        return 1

    if misses:
        print(f"SCAN CHECK FAIL ({misses} misses)")
        return 1
    print(f"SCAN CHECK PASS ({SCAN_CHAINS} chains, {sum(lengths)} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
