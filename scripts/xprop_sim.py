#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import subprocess
import sys

MIN_CYCLES = 300


class CheckError(Exception):
    pass


def write_file_list(design_path, models, bench, work):
    with open(design_path) as handle:
        design = json.load(handle)
    sources = sorted(glob.glob(models)) + design["files"] + [bench]
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for path in sources:
            handle.write(os.path.abspath(path) + "\n")
    return file_list


def judge(log_path):
    summary = re.compile(r"^XPROP checked (\d+) clk and (\d+) hclk cycles, (\d+) symbols, "
                         r"(\d+) block starts, (\d+) transfers, (\d+) ERROR responses$")
    unknown = re.compile(r"^XPROP unknown at .+?: ")
    figures = None
    passed = False
    unknown_lines = 0
    with open(log_path) as handle:
        for line in handle:
            text = line.strip()
            if not text.startswith("XPROP"):
                continue
            match = summary.match(text)
            if match:
                figures = [int(value) for value in match.groups()]
            elif unknown.match(text):
                unknown_lines += 1
                print(text)
            elif text == "XPROP PASS":
                passed = True
            elif not text.startswith("XPROP FAIL"):
                raise CheckError(f"cannot read '{text}'")

    if figures is None:
        raise CheckError("the bench printed no summary")
    clk_cycles, hclk_cycles, symbols, starts, transfers, errors = figures
    print(f"xprop: {clk_cycles} clk and {hclk_cycles} hclk cycles checked, {symbols} symbols "
          f"({starts} block starts), {transfers} transfers ({errors} ERROR)")
    misses = []
    if unknown_lines:
        misses.append(f"{unknown_lines} unknown samples reported")
    if min(clk_cycles, hclk_cycles) < MIN_CYCLES:
        misses.append(f"fewer than {MIN_CYCLES} cycles checked in a domain")
    if symbols == 0 or starts == 0 or transfers == 0 or errors == 0:
        misses.append("the run did not reach symbols, block starts, transfers and ERROR responses")
    if not passed:
        misses.append("the bench did not report XPROP PASS")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the RTL with unknown-output checks.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", default="tb/models/*.sv")
    parser.add_argument("--bench", default="tests/xprop/meq_xprop_tb.sv")
    parser.add_argument("--work", required=True, help="folder for the file list and log")
    parser.add_argument("command", nargs="+", help="simulator command after --, reading WORK/files.f")
    args = parser.parse_args()

    try:
        write_file_list(args.design, args.models, args.bench, args.work)
        log_path = os.path.join(args.work, "xprop_sim.log")
        with open(log_path, "w") as log:
            result = subprocess.run(args.command, stdout=log, stderr=subprocess.STDOUT)
        print(f"xprop: simulator exit {result.returncode}, log {log_path}")
        misses = judge(log_path)
        if result.returncode != 0:
            misses.append(f"simulator exit {result.returncode}")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"xprop: {error}")
        print("XPROP CHECK FAIL")
        return 1

    if misses:
        for miss in misses:
            print(f"xprop: {miss}")
        print("XPROP CHECK FAIL")
        return 1
    print("XPROP CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
