#!/usr/bin/env python3
"""Cell models for netlist simulation."""
import glob
import os
import re

VT_SUFFIXES = ("R", "L", "SL")


class ModelError(Exception):
    pass


def kit_model_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ModelError("FLOW_HOME is not set")
    folder = f"{flow_home}/platforms/asap7/verilog/stdcell"
    files = sorted(glob.glob(f"{folder}/asap7sc7p5t_*_RVT_*.v"))
    if len(files) < 5:
        raise ModelError(f"expected five ASAP7 model files under {flow_home}, found {len(files)}")

    # Add the empty taps, fillers and decaps that routed netlists hold
    physical = f"{folder}/empty.v"
    if not os.path.isfile(physical):
        raise ModelError(f"no {physical}")
    return files + [physical]


def write_models(folder):
    """Copy the kit's RVT models once for each threshold, renamed, and return the copies."""
    os.makedirs(folder, exist_ok=True)
    written = []
    for path in kit_model_files():
        text = open(path).read()

        # Delay register outputs by 10 ps
        # With zero-delay cells a flop on a deeper clock branch would take its
        # neighbour's new value at the same edge; the delay keeps shifts exact.
        if "_SEQ_" in os.path.basename(path):
            text, count = re.subn(r"^(\s*)buf \((Q|QN), ", r"\1buf #0.01 (\2, ", text, flags=re.M)
            if count == 0:
                raise ModelError(f"no register outputs found in {path}")

        base = os.path.basename(path)[:-2]
        for vt in VT_SUFFIXES:
            copy = os.path.join(folder, f"{base}_{vt}.v")
            open(copy, "w").write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            written.append(copy)
    return written


def output_pins():
    """Output pins of every kit cell, keyed by cell name without its threshold suffix."""
    outputs = {}
    for path in kit_model_files():
        module = None
        for line in open(path):
            found = re.match(r"\s*module (\w+)_ASAP7_75t_R\b", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
                continue
            found = re.match(r"\s*output (.+);", line)
            if module and found:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
            if line.startswith("endmodule"):
                module = None
    return outputs


def repeaters():
    """Buffers and inverters of the kit, by cell name without threshold: 'buf' or 'not'."""
    kinds = {}
    for path in kit_model_files():
        text = open(path).read()
        for name, body in re.findall(r"^module (\w+)_ASAP7_75t_R \(Y, A\);(.*?)^endmodule", text, re.M | re.S):
            gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\b", body, re.M)
            if gates in (["buf"], ["not"]) and re.search(rf"^\s*{gates[0]} \(Y, A\);", body, re.M):
                kinds[name] = gates[0]
    return kinds
