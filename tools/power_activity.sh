#!/bin/sh
# Workload activity of a layout netlist
set -eu

netlist=$1
work=$2
threads=${POWER_THREADS:-8}
mkdir -p "$work"

echo "power_activity: writing cell models"
gatesyn tools/cell_models.tcl "$work/cells.v" > "$work/cell_models.log" 2>&1

# Write the file lists
# The routed netlist also holds fill, decap and tap cells, which have no
# pins and get no model from synthesis, so each gets an empty module.
python3 - "$work" "$netlist" <<'PY'
import json, re, sys
work, netlist = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
bench = design["bench"]
if not bench:
    sys.exit("power_activity: design.json has no bench")
incdirs = ["+incdir+" + folder for folder in bench["inc"]]
models = ["scripts/models/ICGx1_ASAP7_75t_R.v", "scripts/models/TAPCELL_ASAP7_75t_L.v"]
rams = [name for name in design["files"] if name.startswith("rtl/macros/")]

defined = set()
for name in models + [f"{work}/cells.v"]:
    defined.update(re.findall(r"^module\s+(\w+)", open(name).read(), re.M))
empty = sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", open(netlist).read(), re.M)) - defined)
with open(f"{work}/physical.v", "w") as writer:
    for master in empty:
        writer.write(f"module {master} ();\nendmodule\n")
print(f"power_activity: {len(empty)} cells without pins get empty models")

open(f"{work}/rtl.f", "w").write("\n".join(models[:1] + design["files"] + incdirs + bench["files"]) + "\n")
open(f"{work}/netlist.f", "w").write("\n".join(models + [f"{work}/cells.v", f"{work}/physical.v"] + rams + [netlist]
                                              + incdirs + bench["files"] + ["scripts/power_window.sv"]) + "\n")
PY

echo "power_activity: running the workload on the RTL"
poppy sim -f "$work/rtl.f" --top nador_l1d_tb +test=workload +period_ns=1.111 --seed 1 > "$work/rtl.log" 2>&1
grep -q "^BENCH PASS" "$work/rtl.log" || { echo "power_activity: the RTL workload run failed, see $work/rtl.log"; exit 1; }
figure() { awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1"; }

# Run the netlist once for each window
# The random idle window is the held one with random values on the idle
# request and fill buses, so it takes the held window's times.
for window in full idle idle_random; do
    case $window in
        full) times=full; plusargs="" ;;
        idle) times=idle; plusargs="" ;;
        idle_random) times=idle; plusargs="+idle_bus=random" ;;
    esac
    from=$(figure "$work/rtl.log" ${times}_start_ns)
    to=$(figure "$work/rtl.log" ${times}_end_ns)
    [ -n "$from" ] && [ -n "$to" ] || { echo "power_activity: no $times window in $work/rtl.log"; exit 1; }
    echo "power_activity: running the netlist for the $window window, $from to $to ns"
    start=$(date +%s)
    if ! poppy sim -f "$work/netlist.f" --top nador_l1d_power_window -nospecify --threads "$threads" \
            --cache "$work/cache" +test=workload +period_ns=1.111 --seed 1 $plusargs \
            +window_from_ns=$from +window_to_ns=$to +vcd="$work/$window.raw.vcd" > "$work/$window.log" 2>&1 ||
        ! grep -q "^BENCH PASS" "$work/$window.log"; then
        echo "power_activity: the netlist run failed, see $work/$window.log"
        exit 1
    fi
    bus=held
    [ -z "$plusargs" ] || bus=random
    [ $window = full ] || grep -q "^workload: idle window with $bus buses" "$work/$window.log" || \
        { echo "power_activity: the $window run did not report $bus idle buses"; exit 1; }
    [ "$(figure "$work/$window.log" ${times}_start_ns)" = "$from" ] || \
        { echo "power_activity: the netlist run moved the $window window"; exit 1; }
    python3 scripts/vcd_window.py "$work/$window.raw.vcd" "$work/$window.vcd"
    rm -f "$work/$window.raw.vcd"
    echo "power_activity: $window window done in $(( $(date +%s) - start )) s"
done
