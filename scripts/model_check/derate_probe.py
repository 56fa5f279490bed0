# Timing model hold arcs against the routed block, with and without derates
#
# A report, not a check: it gives no verdict. It runs derate_probe.tcl on the
# routed block twice, in the layout tool that writes the views and in the open
# timer that the model check times the block with, and compares for every
# data input the first entry of each hold table (ideal clock and data slews):
# - the model of the views, written with the SDC's derates, against the
#   layout tool's derated block, and the model that tool writes without
#   derates against its underated block;
# - the layout tool's block margins against the open timer's, with and
#   without derates.
# Missing lines or tables fail, and so does an arc that only a model or only
# its block has. Arcs that only one of the two timers finds are listed.

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys


def fail(message):
    print(f"derate_probe: FAIL: {message}", flush=True)
    sys.exit(1)


def hold_tables(path):
    """First hold entry of each input pin, rise and fall, with ideal slews."""
    if not os.path.isfile(path):
        fail(f"no timing model {path}")
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        indices = re.findall(r'index_\d\("([^"]*)"\)', body)
        templates[name] = [float(values.split(",")[0]) for values in indices]
    tables = {}
    for pin, body in re.findall(r'\n    pin\("?([\w\[\]]+)"?\) \{(.*?)\n    \}', text, re.S):
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            if "timing_type : hold_rising;" not in timing:
                continue
            entry = {}
            for rf, template, values in re.findall(r'(rise|fall)_constraint\((\w+)\) \{\s*values\("([^"]*)"', timing):
                # A scalar arc holds at every slew.
                if template != "scalar" and (template not in templates
                                             or any(index != 0.0 for index in templates[template])):
                    fail(f"{path}: {pin} {rf} hold table {template} does not start at ideal slews")
                entry[rf] = float(values.split(",")[0])
            if set(entry) != {"rise", "fall"}:
                fail(f"{path}: {pin} has no rise and fall hold tables")
            tables[pin] = entry
    if not tables:
        fail(f"{path} holds no hold arcs")
    return tables


def run_probe(session, options, work, hooks=""):
    """Block margins of one timing session, derated and underated."""
    os.makedirs(work, exist_ok=True)
    log_path = os.path.join(work, "derate_probe.log")
    env = dict(os.environ, PROBE_CORNER=options.corner, PROBE_DESIGN=options.design, PROBE_WORK=work,
               PROBE_HOOKS=hooks)
    words = shlex.split(session)
    while words and re.fullmatch(r"\w+=\S*", words[0]):
        key, value = words.pop(0).split("=", 1)
        env[key] = value
    with open(log_path, "w") as log:
        result = subprocess.run(words + ["scripts/model_check/derate_probe.tcl"], env=env,
                                stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    lines = open(log_path).read().splitlines()
    if result.returncode != 0 or "derate_probe: done" not in lines:
        fail(f"timing session failed, see {log_path}")
    block = {"derated": {}, "underated": {}}
    for line in lines:
        if re.match(r"(\[ERROR|Error)", line):
            fail(f"{log_path}: {line}")
        if (not line.startswith("derate_probe: ") or line == "derate_probe: done" or " at the " in line
                or line.startswith("derate_probe: path ")):
            continue
        match = re.fullmatch(r"derate_probe: (derated|underated) (\S+) (\S+) (\S+)", line)
        if not match:
            fail(f"{log_path}: unparsed line: {line}")
        label, port, rise, fall = match.groups()
        value = lambda word: None if word == "none" else float(word)
        block[label][port] = {"rise": value(rise), "fall": value(fall)}
    # Inputs that reach no hold check carry no arc in a model.
    for label in block:
        block[label] = {port: margins for port, margins in block[label].items()
                        if margins["rise"] is not None or margins["fall"] is not None}
        if not block[label]:
            fail(f"{log_path} gives no {label} margins")
    return block


def compare(label, block, model, limit, one_sided_allowed=False):
    """Print how far the second set of margins lies from the first."""
    rows = []
    one_sided = []
    for port in sorted(set(block) | set(model)):
        for rf in ("rise", "fall"):
            first = block.get(port, {}).get(rf)
            second = model.get(port, {}).get(rf)
            if first is None and second is None:
                continue
            if first is None or second is None:
                one_sided.append(f"{port} {rf}")
                continue
            rows.append((second - first, port, rf))
    if one_sided and not one_sided_allowed:
        fail(f"{label}: arcs on one side only: {one_sided[:5]}")
    if not rows:
        fail(f"{label}: no arcs on both sides")
    larger = [row for row in rows if abs(row[0]) > limit]
    worst = max(rows, key=lambda row: abs(row[0]))
    print(f"derate_probe: {label}: {len(rows)} arcs on both sides, {len(larger)} beyond "
          f"{limit:.1f} ps, largest {worst[0]:+.2f} ps ({worst[1]} {worst[2]})", flush=True)
    for difference, port, rf in sorted(larger, key=lambda row: -abs(row[0])):
        print(f"derate_probe: {label}: {port} {rf} {model[port][rf]:.2f} against {block[port][rf]:.2f} ps, "
              f"{difference:+.2f} ps", flush=True)
    if one_sided:
        print(f"derate_probe: {label}: {len(one_sided)} arcs timed on one side only: {' '.join(one_sided)}",
              flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare model hold arcs with the block, with and without derates.")
    parser.add_argument("--design", required=True, help="DEF and SPEF without suffix")
    parser.add_argument("--model", required=True, help="the derated timing model of the views")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--session", required=True, help="command that runs a layout tool session")
    parser.add_argument("--reference-session", required=True, help="command that runs an open timer session")
    parser.add_argument("--session-hooks", default="",
                        help="hook file that the layout tool session sources to time gate inputs one by one")
    parser.add_argument("--limit", type=float, default=1.0, help="differences listed beyond this, ps")
    options = parser.parse_args()

    layout_work = os.path.join(options.work, "layout")
    reference_work = os.path.join(options.work, "reference")
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        layout_run = pool.submit(run_probe, options.session, options, layout_work, options.session_hooks)
        reference_run = pool.submit(run_probe, options.reference_session, options, reference_work)
        layout, reference = layout_run.result(), reference_run.result()

    derated_model = hold_tables(options.model)
    underated_model = hold_tables(os.path.join(layout_work, f"nador_l1d_{options.corner}_underated.lib"))
    compare("model against layout tool, derated", layout["derated"], derated_model, options.limit)
    compare("model against layout tool, underated", layout["underated"], underated_model, options.limit)
    compare("layout tool against open timer, derated", reference["derated"], layout["derated"], options.limit, True)
    compare("layout tool against open timer, underated", reference["underated"], layout["underated"], options.limit,
            True)


if __name__ == "__main__":
    main()
