#!/usr/bin/env python3
"""Switching activity of a netlist in the power window, for the router.

Runs the locked bench's workload run on a netlist of the layout (cells
modelled from Liberty, macros by their own models) in Verilator, and writes a
SAIF file of every net of the design from the first to the last time of the
power window in signoff/window.toml. The run stops at the window's end, so
the file holds the window alone. The router reads the file with read_saif.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402


class ActivityError(Exception):
    pass


def read_window(path):
    text = open(path).read()
    times = {}
    for key in ("from_ns", "to_ns"):
        match = re.search(rf"^\s*{key}\s*=\s*([0-9.]+)\s*$", text, re.M)
        if not match:
            raise ActivityError(f"{path}: no {key}")
        times[key] = float(match.group(1))
    if times["to_ns"] <= times["from_ns"]:
        raise ActivityError(f"{path}: the window ends before it starts")
    return times["from_ns"], times["to_ns"]


PROBE = """`timescale 1ns/1ps
// Written by scripts/window_activity.py: dumps the design's nets over the
// power window and ends the run at its end.
module meq_window_dump;
  initial begin
    #({start:.3f});
    $dumpfile("{saif}");
    $dumpvars(0, meq_tb.dut);
    #({length:.3f});
    $display("WINDOW DUMPED {start:.3f} {stop:.3f}");
    $finish;
  end
endmodule

bind meq_tb meq_window_dump window_dump ();
"""


def rebase(path, start_ps, stop_ps):
    """Verilator's SAIF counts time from 0 and gives the time before the dump
    to T0. The window's own figures are its length as DURATION and T0 less
    the time before the window. A net that is 1 when the dump starts counts
    one toggle there, at most one in the thousands of clock edges of the
    window."""
    length = stop_ps - start_ps
    out_lines = []
    durations = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("(DURATION "):
                if int(line.split()[1].rstrip(")")) != stop_ps:
                    raise ActivityError(f"{path}: DURATION is not the window's end")
                line = f"(DURATION {length})\n"
                durations += 1
            elif "(T0 " in line:
                match = re.search(r"\(T0 (\d+)\)", line)
                t0 = int(match.group(1))
                if t0 < start_ps:
                    raise ActivityError(f"{path}: a net with less T0 than the time before the window")
                line = line[:match.start(1)] + str(t0 - start_ps) + line[match.end(1):]
            out_lines.append(line)
    if durations != 1:
        raise ActivityError(f"{path}: {durations} DURATION lines")
    with open(path, "w") as handle:
        handle.writelines(out_lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--model", action="append", default=[], help="own simulation model (macros)")
    parser.add_argument("--bench", action="append", default=[], required=True, help="bench files, in order")
    parser.add_argument("--window", default="signoff/window.toml")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        start, stop = read_window(args.window)
        os.makedirs(args.work, exist_ok=True)
        own = []
        for path in args.model:
            own += re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)
        cells = os.path.join(args.work, "cells.v")
        count = cell_models.write_models(args.netlist, args.liberty, cells, own)
        saif = os.path.abspath(os.path.join(args.work, "window.saif"))
        probe = os.path.join(args.work, "window_dump.sv")
        with open(probe, "w") as handle:
            handle.write(PROBE.format(start=start, stop=stop, length=stop - start, saif=saif))
        files = [os.path.abspath(p) for p in args.model + [cells, args.netlist] + args.bench + [probe]]
        # Verilator leaves the compile to the jobserver of a calling make, which
        # gave it that make's one or two slots. It runs its own make -j instead.
        environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "-j", str(args.threads),
             "--top-module", "meq_tb", "-Mdir", os.path.join(args.work, "obj"),
             "-o", "bench"] + files,
            stdout=open(os.path.join(args.work, "build.log"), "w"), stderr=subprocess.STDOUT, env=environment)
        if build.returncode != 0:
            raise ActivityError(f"the build failed, see {args.work}/build.log")
        log_path = os.path.join(args.work, "run.log")
        run = subprocess.run([os.path.join(args.work, "obj", "bench"), "+test=workload"],
                             stdout=open(log_path, "w"), stderr=subprocess.STDOUT)
        log = open(log_path).read()
        if run.returncode != 0 or "WINDOW DUMPED" not in log or "ERROR" in log:
            raise ActivityError(f"the run did not reach the window's end cleanly, see {log_path}")
        if not os.path.exists(saif) or os.path.getsize(saif) == 0:
            raise ActivityError(f"no activity was written to {saif}")
        rebase(saif, round(start * 1000), round(stop * 1000))
    except (ActivityError, cell_models.ModelError, OSError) as error:
        print(f"window activity: {error}", file=sys.stderr)
        return 1
    print(f"window activity: {count} cell models, {start:.3f} to {stop:.3f} ns, {saif}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
