# Timing models against the routed block

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import threading

CORNERS = ("slow", "typical", "fast")
GROUPS = (
    ("core_requests", "core requests"),
    ("core_responses", "core responses"),
    ("l2_inputs", "L2 inputs"),
    ("l2_outputs", "L2 outputs"),
    ("reset_scan", "reset and scan"),
)

# Model and block must agree within 8 ps on every port's setup and hold
# slack at every corner, because the level above reads each pin's own arcs.
# The release 1.0 models miss that on a few input hold arcs, on the safe
# side: by default the layout tool, which writes the models, times the inputs
# of a gate that carry one signal as switching together, which makes some
# AND-OR cells faster on the early side than the open timer, in which the
# block is timed here, reads them from their tables (run
# 2026-12-21-model-joint-inputs). The ECO 1 and compact models are written
# with each input timed on its own.
# The block times the clock port's driver into the extracted clock input net,
# the top into the model's lumped pin capacitance, so the clock reaches the
# block 2.4 ps (early) to 2.7 ps (late) sooner on the top at SS, and every
# arc moves by that. The data ports' drivers differ in the same way, by less
# than 1 ps. The model's tables are interpolated between their index points
# (input slews of 10 to 35 ps and loads of 4 and 10 fF fall between them),
# worth up to 3 ps. The 5% derates act on each model arc as a whole but on
# each cell and net in the block, about 1 ps. That makes about 7 ps. In run
# 2026-12-21-view-checks the largest port difference was 5.0 ps and the
# largest group difference 2.6 ps.
TOLERANCE_PS = 8.0

SESSION_TIMEOUT_S = 1800

# Keep the corners' progress lines whole
output = threading.Lock()


def say(text):
    with output:
        print(f"check_model: {text}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def run_session(command, script, environment, log_path):
    """Run one timing session and return its output lines."""
    env = dict(os.environ, **environment)
    words = shlex.split(command)
    while words and re.fullmatch(r"\w+=\S*", words[0]):
        key, value = words.pop(0).split("=", 1)
        env[key] = value
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(words + [script], env=env, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"{script} timed out after {SESSION_TIMEOUT_S} s, see {log_path}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    if result.returncode != 0:
        fail(f"{script} exited with {result.returncode}, see {log_path}")
    for line in lines:
        if re.match(r"(\[ERROR|Error)", line):
            fail(f"{script}: {line}")
    return lines


def parse_session(lines, prefix, log_path):
    """Read the session's own lines; any other line with its prefix fails."""
    parsed = {"ports": {}, "done": False}
    for line in lines:
        if not line.startswith(prefix + ": "):
            continue
        text = line[len(prefix) + 2:]
        port = re.fullmatch(r"port (\S+) (input|output) (\S+) setup (\S+) hold (\S+)", text)
        reference = re.fullmatch(r"reference (\S+) early (-?[\d.]+) late (-?[\d.]+)", text)
        latency = re.fullmatch(r"clock latency early (-?[\d.]+) late (-?[\d.]+)", text)
        if port:
            slacks = []
            for value in port.group(4, 5):
                if value == "none":
                    slacks.append(None)
                elif re.fullmatch(r"-?\d+\.\d+", value):
                    slacks.append(float(value))
                else:
                    fail(f"unparsed slack in {log_path}: {line}")
            parsed["ports"][port.group(1)] = (port.group(2), port.group(3), slacks[0], slacks[1])
        elif reference:
            parsed["reference"] = (reference.group(1), float(reference.group(2)), float(reference.group(3)))
        elif latency:
            parsed["latency"] = (float(latency.group(1)), float(latency.group(2)))
        elif text == "done":
            parsed["done"] = True
        elif re.fullmatch(r"\S+ at the \w+ corner, mode func|constraints read(, budgets moved by .*)?", text):
            pass
        else:
            fail(f"unparsed line in {log_path}: {line}")
    if not parsed["done"]:
        fail(f"{log_path} has no end line")
    if not parsed["ports"]:
        fail(f"{log_path} lists no ports")
    return parsed


def time_corner(corner, options):
    """Time the routed block, then its model, at one corner."""
    work = os.path.join(options.work, corner)
    os.makedirs(work, exist_ok=True)
    say(f"{corner}: timing the routed block")
    block_log = os.path.join(work, "block.log")
    block_lines = run_session(options.openroad, "scripts/model_check/block_timing.tcl",
                              {"MODEL_CHECK_CORNER": corner, "MODEL_CHECK_DESIGN": options.design},
                              block_log)
    block = parse_session(block_lines, "block_timing", block_log)
    if "reference" not in block:
        fail(f"{block_log} names no reference register")
    name, early, late = block["reference"]

    model_path = os.path.join(options.models, f"nador_l1d_{corner}.lib")
    if not os.path.isfile(model_path):
        fail(f"no timing model {model_path}")
    say(f"{corner}: timing {model_path} in a top of its own")
    model_log = os.path.join(work, "model.log")
    model_lines = run_session(options.sta, "scripts/model_check/model_timing.tcl",
                              {"MODEL_CHECK_CORNER": corner, "MODEL_CHECK_MODEL": model_path,
                               "MODEL_CHECK_WORK": work, "MODEL_CHECK_EARLY": f"{early:.3f}",
                               "MODEL_CHECK_LATE": f"{late:.3f}"},
                              model_log)
    model = parse_session(model_lines, "model_timing", model_log)
    if "latency" not in model:
        fail(f"{model_log} gives no clock latency")
    return block, model


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def compare_corner(corner, block, model):
    """Print the corner's table and return its faults and its ports beyond the tolerance."""
    faults = []
    beyond = 0
    name, early, late = block["reference"]
    latency_early, latency_late = model["latency"]
    say(f"{corner}: budgets count from {name}, clock arrival {early:.1f} to {late:.1f} ps")
    say(f"{corner}: model clock latency at its pin {latency_early:.1f} to {latency_late:.1f} ps")
    if not (latency_early <= early and late <= latency_late):
        faults.append(f"{corner}: the reference register's arrival lies outside the model's clock latency")

    if set(block["ports"]) != set(model["ports"]):
        only_block = sorted(set(block["ports"]) - set(model["ports"]))
        only_model = sorted(set(model["ports"]) - set(block["ports"]))
        faults.append(f"{corner}: ports differ, block only {only_block[:5]}, model only {only_model[:5]}")
    largest = (0.0, "", "")
    for port in sorted(set(block["ports"]) & set(model["ports"])):
        block_direction, block_group, *block_slacks = block["ports"][port]
        model_direction, model_group, *model_slacks = model["ports"][port]
        if (block_direction, block_group) != (model_direction, model_group):
            faults.append(f"{corner}: {port} is an {block_direction} in {block_group} on the block "
                          f"but an {model_direction} in {model_group} on the model")
        if block_group not in dict(GROUPS):
            faults.append(f"{corner}: {port} is in no port group of the SDC")
        for check, block_slack, model_slack in zip(("setup", "hold"), block_slacks, model_slacks):
            if (block_slack is None) != (model_slack is None):
                faults.append(f"{corner}: {port} {check} is timed on one side only "
                              f"(block {block_slack}, model {model_slack})")
            elif block_slack is not None:
                difference = model_slack - block_slack
                if abs(difference) > abs(largest[0]):
                    largest = (difference, port, check)
                if abs(difference) > TOLERANCE_PS:
                    beyond += 1
                    faults.append(f"{corner}: port {port} {check} slack differs by {difference:+.1f} ps "
                                  f"(model {model_slack:.1f}, block {block_slack:.1f})")

    say(f"{corner}: {'group':<15} {'model setup':>11} {'model hold':>10} {'block setup':>11} "
          f"{'block hold':>10} {'diff setup':>10} {'diff hold':>9}")
    for key, label in GROUPS:
        cells = []
        for side in (model, block):
            for index in (2, 3):
                cells.append(worst(slacks[index] for slacks in side["ports"].values() if slacks[1] == key))
        if None in cells:
            faults.append(f"{corner}: group {label} has no timed path")
            say(f"{corner}: {label:<15} missing")
            continue
        differences = (cells[0] - cells[2], cells[1] - cells[3])
        for check, difference in zip(("setup", "hold"), differences):
            if abs(difference) > TOLERANCE_PS:
                faults.append(f"{corner}: {label} worst {check} slack differs by {difference:+.1f} ps")
        say(f"{corner}: {label:<15} {cells[0]:11.1f} {cells[1]:10.1f} {cells[2]:11.1f} "
              f"{cells[3]:10.1f} {differences[0]:+10.1f} {differences[1]:+9.1f}")
    timed = sum(1 for slacks in block["ports"].values() if slacks[2:] != (None, None))
    say(f"{corner}: largest port difference {largest[0]:+.1f} ps ({largest[1]} {largest[2]}), "
          f"{timed} ports timed, tolerance {TOLERANCE_PS:.0f} ps")
    say(f"{corner}: {beyond} port checks beyond {TOLERANCE_PS:.0f} ps")
    return faults, beyond


def main():
    parser = argparse.ArgumentParser(description="Check the timing models against the routed block.")
    parser.add_argument("--design", default="build/final/nador_l1d", help="DEF and SPEF without suffix")
    parser.add_argument("--models", default="build/final", help="folder of nador_l1d_CORNER.lib")
    parser.add_argument("--work", default="build/checks/model")
    parser.add_argument("--openroad", default="openroad -no_init -exit")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=3, help="corners timed at once, one thread each")
    options = parser.parse_args()

    for suffix in (".def", ".spef"):
        if not os.path.isfile(options.design + suffix):
            fail(f"no {options.design + suffix}")
    say(f"block {options.design}, models from {options.models}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = dict(zip(CORNERS, pool.map(lambda corner: time_corner(corner, options), CORNERS)))

    faults = []
    beyond = 0
    for corner in CORNERS:
        corner_faults, corner_beyond = compare_corner(corner, *results[corner])
        faults += corner_faults
        beyond += corner_beyond
    for fault in faults:
        say(fault)
    if faults:
        fail(f"{len(faults)} faults, {beyond} of them port differences beyond {TOLERANCE_PS:.0f} ps")
    say(f"PASS: all three models agree with the routed block within {TOLERANCE_PS:.0f} ps on every port")


if __name__ == "__main__":
    main()
