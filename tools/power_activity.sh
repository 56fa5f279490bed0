#!/bin/sh
# Workload activity of a placed netlist
# Runs the workload on the RTL for its FIGURE windows, then on the netlist
# once for each window, and cuts each dump at the window's end.
set -eu

netlist=$1
work=$2
mkdir -p "$work"

echo "power_activity: writing cell models"
gatesyn tools/cell_models.tcl "$work/cells.v" > "$work/cell_models.log" 2>&1

python3 - "$work" "$netlist" <<'PY'
import json, sys
work, netlist = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
bench = design["bench"]
if not bench:
    sys.exit("power_activity: design.json has no bench")
incdirs = ["+incdir+" + folder for folder in bench["inc"]]
models = ["scripts/models/ICGx1_ASAP7_75t_R.v", "scripts/models/TAPCELL_ASAP7_75t_L.v"]
rams = [name for name in design["files"] if name.startswith("rtl/macros/")]
open(f"{work}/rtl.f", "w").write("\n".join(models[:1] + design["files"] + incdirs + bench["files"]) + "\n")
open(f"{work}/netlist.f", "w").write("\n".join(models + [f"{work}/cells.v"] + rams + [netlist] + incdirs
                                              + bench["files"] + ["scripts/power_window.sv"]) + "\n")
PY

echo "power_activity: running the workload on the RTL"
poppy sim -f "$work/rtl.f" --top nador_l1d_tb +test=workload +period_ns=1.111 --seed 1 > "$work/rtl.log" 2>&1
grep -q "^BENCH PASS" "$work/rtl.log" || { echo "power_activity: the RTL workload run failed, see $work/rtl.log"; exit 1; }
figure() { awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/rtl.log"; }

for window in full idle; do
    from=$(figure ${window}_start_ns)
    to=$(figure ${window}_end_ns)
    [ -n "$from" ] && [ -n "$to" ] || { echo "power_activity: no $window window in $work/rtl.log"; exit 1; }
    echo "power_activity: running the netlist for the $window window, $from to $to ns"
    poppy sim -f "$work/netlist.f" --top nador_l1d_power_window -nospecify --threads 8 \
        +test=workload +period_ns=1.111 --seed 1 \
        +window_from_ns=$from +window_to_ns=$to +vcd="$work/$window.raw.vcd" > "$work/$window.log" 2>&1
    grep -q "^BENCH PASS" "$work/$window.log" || { echo "power_activity: the netlist run failed, see $work/$window.log"; exit 1; }
    [ "$(awk '$1 == "FIGURE" && $2 == "'${window}'_start_ns" { print $3 }' "$work/$window.log")" = "$from" ] || \
        { echo "power_activity: the netlist run moved the $window window"; exit 1; }
    python3 scripts/vcd_window.py "$work/$window.raw.vcd" "$work/$window.vcd"
    rm -f "$work/$window.raw.vcd"
done
