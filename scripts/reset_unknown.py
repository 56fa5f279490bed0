#!/usr/bin/env python3
"""Reset check from an unknown state."""
import argparse
import json
import os
import sys
import time

UNIT_RESET_EDGES = 3
RANDOM_STARTS = 5
# Rejects before a port's first lookup: both ports, after power-up and after the reset in mid-traffic
FIRST_REJECTS = 4
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))
import cell_models
from scan_shift import run_logged


def say(text):
    print(f"reset_unknown: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the RTL files of design.json")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    started = time.time()

    simulate = os.environ.get("SIMULATE_CHECK")
    if not simulate:
        fail("SIMULATE_CHECK does not name the simulator")
    os.makedirs(args.work, exist_ok=True)

    # Collect the design files
    try:
        design = json.load(open(os.path.join(ROOT, "design.json")))
    except (OSError, ValueError) as error:
        fail(f"design.json: {error}")
    macros = [os.path.join(args.rtl_root, name) for name in design["files"] if name.startswith("rtl/macros/")]
    say("writing cell models")
    try:
        cells = cell_models.write_models(os.path.join(args.work, "cells"))
    except (cell_models.ModelError, OSError) as error:
        fail(f"cell models: {error}")
    if args.netlist:
        say(f"netlist {args.netlist}")
        files = cells + macros + [os.path.abspath(args.netlist)]
        kind = "netlist"
    else:
        # The RTL instantiates the kit's clock gate
        say(f"RTL of design.json from {args.rtl_root}")
        files = cells + [os.path.join(args.rtl_root, name) for name in design["files"]]
        kind = "rtl"
    files.append(os.path.join(ROOT, "scripts", "reset_unknown.sv"))
    for name in files:
        if not os.path.isfile(name):
            fail(f"missing file {name}")
    file_list = os.path.join(args.work, "files.f")
    open(file_list, "w").write("\n".join(files) + "\n")

    # Plan the runs
    # From X, a netlist's clock gates stay unknown until the unit resets open
    # them, because each gate's enable holds the output that it clocks. The
    # first two reset edges are therefore judged from random starts instead.
    # Random starts also show registers that reset leaves at their old value.
    seeds = range(args.seed, args.seed + RANDOM_STARTS)
    if args.netlist:
        runs = [("netlist", args.seed, [f"+low_from_edge={UNIT_RESET_EDGES}"])]
        runs += [("netlist-random", seed, []) for seed in seeds]
    else:
        runs = [("rtl", args.seed, [])] + [("rtl-random", seed, []) for seed in seeds]

    # Simulate reset, initialization, a few requests and a reset in mid-traffic
    problems = []
    checked = 0
    for kind, seed, plusargs in runs:
        log_name = os.path.join(args.work, f"{kind}_{seed}.log")
        say(f"simulating {kind}, seed {seed}, log in {log_name}")
        command = simulate.split() + [kind, file_list, "reset_unknown_tb", str(seed)] + plusargs
        status, lines = run_logged(command, log_name, args.timeout, ("reset_unknown_tb:", "RESET UNKNOWN"))
        if status is None:
            fail(f"the simulation ran past {args.timeout} s")

        # Judge the run
        run_problems = []
        if status != 0:
            run_problems.append(f"the simulation exited with {status}")
        if not any(line.startswith("RESET UNKNOWN PASS") for line in lines):
            run_problems.append("the testbench did not pass")
        if not any("reset asserted in mid-traffic" in line for line in lines):
            run_problems.append("the testbench did not reset in mid-traffic")
        rejects = [line for line in lines if "before its first lookup answered" in line]
        if len(rejects) != FIRST_REJECTS:
            run_problems.append(f"{len(rejects)} of {FIRST_REJECTS} rejects before a first lookup were answered")
        ends = [line for line in lines if "control outputs checked in" in line]
        if not ends:
            run_problems.append("the testbench did not reach its end")
        else:
            checked = max(checked, int(ends[-1].split()[-2]))
        problems += [f"{kind}, seed {seed}: {problem}" for problem in run_problems]
        say(f"{kind}, seed {seed}: {'FAIL' if run_problems else 'pass'}")

    seconds = time.time() - started
    if problems:
        for problem in problems:
            say(f"FAIL: {problem}")
        say(f"FAIL: {len(problems)} problems, {seconds:.0f} s")
        sys.exit(1)
    say(f"PASS: {len(runs)} runs, no unknown control output in {checked} cycles after reset, {seconds:.0f} s")

if __name__ == "__main__":
    main()
