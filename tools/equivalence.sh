#!/bin/sh
# Equivalence of a layout netlist with the RTL
set -eu

netlist=$1
synthesized=$2
file_list=$3
hints=$4
work=$(realpath -m "$5")
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# Gather the libraries
lib_args=""
lib_yaml=""
for lib in \
    $libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz $libs/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $libs/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz $libs/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz $libs/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
    $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $libs/fakeram_256x64.lib $libs/fakeram7_64x256.lib $libs/fakeregfile_64x64.lib
do
    lib_args="$lib_args --lib $lib"
    lib_yaml="$lib_yaml${lib_yaml:+, }'$lib'"
done

# Write the reference without the scan outputs
# The checker refuses inputs in its own folder and paths through links, so
# the inputs go one folder below the real work folder.
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence: writing the reference of the RTL"
gatesyn ref --top nador_l1d $lib_args --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $(cat "$file_list") > "$work/ref.log" 2>&1

# Copy the netlists with scan_out turned into a wire
for pair in "$synthesized synthesized.v" "$netlist netlist.v"; do
    set -- $pair
    echo "equivalence: copying $1 without scan_out"
    python3 - "$1" "$work/in/$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[15:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
PY
done
cp -r "$hints" "$work/in/stages"

# Prove the synthesized netlist against the RTL
# The hints of synthesis name the clock gates it inferred. An x of the RTL
# may take any value, as the netlist's choice for it is free.
cat > "$work/rtl.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synthesized.v', 'in/ref.v.boxes']
verilog_design1_top: 'nador_l1d'
verilog_design2_top: 'nador_l1d'
liberty_files: [$lib_yaml]
mode: replace
golden_x: dont_care
coarse_cells: true
clock_gates: as_enables
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 600
report_json: 'rtl.json'
log_file: 'rtl.log'
YAML

# Prove the layout netlist against the synthesized one, register by register
# The control rule is off in this step only: it takes the scan path from a
# flop's QN to the next SI, which the synthesized netlist lacks, for a new
# clock or reset reader. With one clock and scan_en held low no pulse can
# arise there.
cat > "$work/layout.yaml" <<YAML
input_paths:
  - ['in/synthesized.v']
  - ['in/netlist.v']
verilog_design1_top: 'nador_l1d'
verilog_design2_top: 'nador_l1d'
liberty_files: [$lib_yaml]
registers: paired
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_L']
threads: 8
budget_wall_s: 300
report_json: 'layout.json'
log_file: 'layout.log'
YAML

cd "$work"
echo "equivalence: proving the synthesized netlist against the RTL in $work"
eqcheck --config rtl.yaml
echo "equivalence: proving $netlist against the synthesized netlist"
eqcheck --config layout.yaml
