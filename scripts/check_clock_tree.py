#!/usr/bin/env python3

import argparse
import re
import sys

# LIMITS IN PS
# Skew is held to 5% of each period (doc/floorplan.rst gives the reason for
# each release). --clk-period sets clk's period for a speed grade, and its
# skew limit with it. The insertion limit bounds what the 5% derates cost a
# path whose clock branches part near the root: 10% of 300 ps is 30 ps,
# about the setup uncertainty.
LIMITS = {
    "clk": {"period": 941.0, "skew": 47.0, "insertion": 300.0},
    "hclk": {"period": 2500.0, "skew": 125.0, "insertion": 300.0},
}


class CheckError(Exception):
    pass


def read_report(path):
    clocks = {}
    clock = None
    transition = None
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if not text or set(text) == {"-"}:
            continue
        match = re.match(r"^Clock (\S+)$", text)
        if match:
            clock = match.group(1)
            clocks[clock] = {}
            transition = None
            continue
        match = re.match(r"^(rise|fall) -> (rise|fall)$", text)
        if match and clock is not None:
            transition = f"{match.group(1)}_{match.group(2)}"
            clocks[clock][transition] = {}
            continue
        if clock is None or transition is None:
            raise CheckError(f"{path}:{number}: cannot read '{text}'")
        figures = clocks[clock][transition]
        if re.match(r"^min\s+max$", text):
            continue
        match = re.match(r"^(-?\d+\.\d+)\s+(-?\d+\.\d+) source latency$", text)
        if match:
            figures["source"] = (float(match.group(1)), float(match.group(2)))
            continue
        # A sink in the min column is followed by the empty max column.
        match = re.match(r"^(-?\d+\.\d+)( +)network latency (\S+)$", text)
        if match:
            column = "min" if len(match.group(2)) > 1 else "max"
            figures[f"{column}_sink"] = (float(match.group(1)), match.group(3))
            continue
        match = re.match(r"^(-?\d+\.\d+)\s+(-?\d+\.\d+) latency$", text)
        if match:
            figures["latency"] = (float(match.group(1)), float(match.group(2)))
            continue
        match = re.match(r"^(-?\d+\.\d+) skew$", text)
        if match:
            figures["skew"] = float(match.group(1))
            continue
        raise CheckError(f"{path}:{number}: cannot read '{text}'")
    return clocks


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay against the block's limits.")
    parser.add_argument("report", help="clock latency report of the built tree, without derates, times in ps")
    parser.add_argument("--clk-period", type=float,
                        help="clk's period in ps for a speed grade; its skew limit is 5%% of it")
    args = parser.parse_args()
    if args.clk_period is not None:
        if args.clk_period <= 0:
            print(f"clock tree: bad period {args.clk_period}")
            print("CLOCK TREE CHECK FAIL")
            return 1
        LIMITS["clk"]["period"] = args.clk_period
        LIMITS["clk"]["skew"] = round(0.05 * args.clk_period, 1)

    try:
        clocks = read_report(args.report)
    except (CheckError, OSError) as error:
        print(f"clock tree: {error}")
        print("CLOCK TREE CHECK FAIL")
        return 1

    # Registers and macros capture on the rising edge, so only rise to
    # rise counts.
    misses = 0
    print("clock  insertion min  insertion max  limit  skew  limit")
    for name, limit in LIMITS.items():
        figures = clocks.get(name, {}).get("rise_rise")
        if not figures or "latency" not in figures or "skew" not in figures:
            print(f"{name:5s}  no rise to rise figures in {args.report}")
            misses += 1
            continue
        low, high = figures["latency"]
        skew = figures["skew"]
        bad = []
        if high > limit["insertion"]:
            bad.append("insertion")
        if skew > limit["skew"]:
            bad.append("skew")
        note = f"  MISS {' and '.join(bad)}" if bad else ""
        print(f"{name:5s}  {low:13.1f}  {high:13.1f}  {limit['insertion']:5.0f}  "
              f"{skew:4.1f}  {limit['skew']:5.1f}{note}")
        if bad and "max_sink" in figures:
            print(f"       latest sink {figures['max_sink'][1]}")
        if bad and "min_sink" in figures:
            print(f"       earliest sink {figures['min_sink'][1]}")
        misses += len(bad)

    if misses:
        print(f"CLOCK TREE CHECK FAIL ({misses} misses)")
        return 1
    print("CLOCK TREE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
