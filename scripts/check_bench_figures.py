#!/usr/bin/env python3

import argparse
import re
import sys

# BLOCK TIMING AT L = 4
SLOT = 4                         # ceil(16 / L) cycles per bin
PERIOD = 256 * SLOT + 32         # 1,056 cycles
LATENCY_CONSTANT_MAX = 24
PHASE_LOOP_MAX = 36

# Inclusive bounds on each figure. The phase-loop figure is judged only
# where the bench prints it.
LIMITS = {
    "latency_cycles": (PERIOD, PERIOD + LATENCY_CONSTANT_MAX),
    "bin_cycles": (SLOT, SLOT),
    "phase_loop_cycles": (0, PHASE_LOOP_MAX),
}
REQUIRED = ("latency_cycles", "bin_cycles")


class CheckError(Exception):
    pass


def read_log(path):
    figures = []
    passed = False
    pattern = re.compile(r"^FIGURE (\w+) (-?\d+)$")
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if text == "BENCH PASS":
                passed = True
            if not text.startswith("FIGURE"):
                continue
            match = pattern.match(text)
            if not match or match.group(1) not in LIMITS:
                raise CheckError(f"{path}:{number}: cannot read '{text}'")
            figures.append((match.group(1), int(match.group(2))))
    if not passed:
        raise CheckError(f"{path}: the bench did not pass")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Latency and pacing figures from the testbench's log.")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    misses = 0
    seen = set()
    for path in args.logs:
        try:
            figures = read_log(path)
        except (CheckError, OSError) as error:
            print(f"figures: {error}")
            misses += 1
            continue
        for name, value in figures:
            low, high = LIMITS[name]
            good = low <= value <= high
            state = "PASS" if good else "FAIL"
            print(f"{state} {name} {value} (limit {low} to {high}) in {path}")
            misses += 0 if good else 1
            seen.add(name)

    for name in REQUIRED:
        if name not in seen:
            print(f"figures: no {name} in any log")
            misses += 1
    if misses:
        print(f"FIGURES CHECK FAIL ({misses} misses)")
        return 1
    print("FIGURES CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
