#!/usr/bin/env python3
"""Scan shift check of a stitched netlist."""
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
from netlist import Netlist, NetlistError

CHAINS = 16
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def trace(netlist, chain, drivers, repeaters):
    """Walk back from scan_out[chain] to a scan input; return flops, inverters and faults."""
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        found = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if found:
            start = int(found.group(1))
            faults = [] if start == chain else [f"chain {chain} starts at scan_in[{start}]"]
            return flops[::-1], inverters, faults
        if re.fullmatch(r"\d*'[sS]?[bBhHdD]\w+", net):
            return flops[::-1], inverters, [f"chain {chain}: tied to {net}, {len(flops)} flops from scan_out"]
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in drivers:
            return flops[::-1], inverters, [f"chain {chain}: net {net} has no driver, {len(flops)} flops from scan_out"]
        instance, pin = drivers[net]
        if instance in seen:
            return flops[::-1], inverters, [f"chain {chain}: loop at {instance}"]
        seen.add(instance)
        master, pins = netlist.instances[instance]
        cell = base_name(master)
        if repeaters.get(cell) == "buf" and pin == "Y":
            net = pins.get("A")
        elif repeaters.get(cell) == "not" and pin == "Y":
            inverters += 1
            net = pins.get("A")
        elif cell.startswith("SDFH") and pin == "QN":
            flops.append(instance)
            net = pins.get("SI")
        else:
            return flops[::-1], inverters, [f"chain {chain}: net {net} is driven by {instance} ({master})"]
        if not net:
            return flops[::-1], inverters, [f"chain {chain}: {instance} has an open input"]


def run_logged(command, log_name, timeout, prefixes):
    """Run command into log_name, echo the testbench's lines, and return its status and lines."""
    deadline = time.time() + timeout
    with open(log_name, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
        except OSError as error:
            fail(f"cannot start the simulator: {error}")
    shown = 0
    while True:
        finished = process.poll() is not None
        lines = open(log_name, errors="replace").read().splitlines()
        for line in lines[shown:]:
            if line.startswith(prefixes):
                print("  " + line, flush=True)
        shown = len(lines)
        if finished:
            return process.returncode, lines
        if time.time() > deadline:
            process.kill()
            process.wait()
            return None, lines
        time.sleep(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="nador_l1d")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    started = time.time()

    simulate = os.environ.get("SIMULATE_CHECK")
    if not simulate:
        fail("SIMULATE_CHECK does not name the simulator")
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)

    # Read the netlist
    say(f"reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist, args.top)
    except NetlistError as error:
        fail(f"{args.netlist}: {error}")
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in netlist.ports:
            fail(f"the netlist has no port {port}")

    # Find each net's driver from the kit's cell models
    try:
        outputs = cell_models.output_pins()
        repeaters = cell_models.repeaters()
    except cell_models.ModelError as error:
        fail(f"cell models: {error}")
    drivers = netlist.drivers(lambda master: outputs.get(base_name(master), ()))
    scan_flops = [name for name, (master, _) in netlist.instances.items() if base_name(master).startswith("SDFH")]
    total = len(scan_flops)
    say(f"{len(netlist.instances)} instances, {total} scan flops")
    if total < CHAINS:
        fail(f"only {total} scan flops")

    # Expect sixteen chains of equal length, cut in order
    expected = [(chain + 1) * total // CHAINS - chain * total // CHAINS for chain in range(CHAINS)]

    # Trace each chain back from its output
    faults = []
    chain_of = {}
    rows = []
    for chain in range(CHAINS):
        flops, inverters, chain_faults = trace(netlist, chain, drivers, repeaters)
        faults += chain_faults
        for flop in flops:
            if flop in chain_of:
                faults.append(f"{flop} is on chains {chain_of[flop]} and {chain}")
            chain_of[flop] = chain
        if not chain_faults and len(flops) != expected[chain]:
            faults.append(f"chain {chain} has {len(flops)} flops, expected {expected[chain]}")
        # Each flop inverts through QN, and so does each inverter on the chain
        invert = (expected[chain] + inverters) % 2
        rows.append((chain, expected[chain], len(flops), inverters, invert))
    unchained = total - len(chain_of)
    if unchained:
        faults.append(f"{unchained} scan flops are on no chain")

    with open(os.path.join(args.work, "chains.txt"), "w") as table:
        table.write("chain  expected  traced  inverters  inverting\n")
        for chain, length, traced, inverters, invert in rows:
            table.write(f"{chain:5d}  {length:8d}  {traced:6d}  {inverters:9d}  {'yes' if invert else 'no':>9}\n")
    for fault in faults:
        say(f"trace: {fault}")
    say(f"traced {len(chain_of)} of {total} scan flops, chain lengths {min(expected)} to {max(expected)}")

    # Write the cell models and the file list
    say("writing cell models")
    try:
        models = cell_models.write_models(os.path.join(args.work, "cells"))
    except (cell_models.ModelError, OSError) as error:
        fail(f"cell models: {error}")
    macros = sorted(os.path.join(ROOT, "rtl", "macros", name) for name in os.listdir(os.path.join(ROOT, "rtl", "macros")))
    files = models + macros + [
        os.path.abspath(args.netlist), os.path.join(ROOT, "scripts", "scan_shift", "scan_shift_tb.sv")]
    for name in files:
        if not os.path.isfile(name):
            fail(f"missing file {name}")
    file_list = os.path.join(args.work, "files.f")
    open(file_list, "w").write("\n".join(files) + "\n")

    # Shift through every chain
    plusargs = []
    for chain, length, _, _, invert in rows:
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]
    command = simulate.split() + ["netlist", file_list, "scan_shift_tb", str(args.seed)] + plusargs
    log_name = os.path.join(args.work, "simulation.log")
    say(f"simulating, log in {log_name}")
    status, lines = run_logged(command, log_name, args.timeout, ("scan_shift_tb:", "chain ", "SCAN SHIFT"))
    if status is None:
        fail(f"the simulation ran past {args.timeout} s")

    # Judge the results
    results = {}
    for line in lines:
        found = re.match(r"chain (\d+): length (\d+), (?:not )?inverting, first known output at cycle (-?\d+), "
                         r"(\d+) bits checked, (\d+) wrong", line)
        if found:
            chain, length, first_known, checked, wrong = map(int, found.groups())
            results[chain] = (length, first_known, checked, wrong)
    problems = list(faults)
    if status != 0:
        problems.append(f"the simulation exited with {status}")
    if not any(line.startswith("SCAN SHIFT PASS") for line in lines):
        problems.append("the testbench did not pass")
    bits = 0
    for chain in range(CHAINS):
        if chain not in results:
            problems.append(f"no result for chain {chain}")
            continue
        length, first_known, checked, wrong = results[chain]
        bits += checked
        if checked == 0:
            problems.append(f"chain {chain}: no bits checked")
        if wrong:
            problems.append(f"chain {chain}: {wrong} of {checked} bits wrong")

    seconds = time.time() - started
    if problems:
        for problem in problems:
            say(f"FAIL: {problem}")
        say(f"FAIL: {len(problems)} problems, {seconds:.0f} s")
        sys.exit(1)
    say(f"PASS: {CHAINS} chains, {total} flops, {bits} bits checked, {seconds:.0f} s")


if __name__ == "__main__":
    main()
