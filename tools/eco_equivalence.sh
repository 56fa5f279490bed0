#!/bin/sh
# Equivalence of an ECO's RTL with the frozen netlist
set -eu

file_list=$(realpath "$1")
synthesized=$(realpath "$2")
hints=$(realpath "$3")
work=$(realpath -m "$4")
threads=${EQUIVALENCE_THREADS:-4}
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

# Write the reference of the changed RTL without the scan outputs
# The checker refuses inputs in its own folder and paths through links, so
# the inputs go one folder below the work folder.
rm -rf "$work"
mkdir -p "$work/in"
echo "eco equivalence: writing the reference of $(wc -l < "$file_list") RTL files"
gatesyn ref --top nador_l1d $lib_args --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $(cat "$file_list") > "$work/ref.log" 2>&1

# Copy the frozen netlist with scan_out turned into a wire
echo "eco equivalence: copying $synthesized without scan_out"
python3 - "$synthesized" "$work/in/synthesized.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[15:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
PY
cp -r "$hints" "$work/in/stages"

# Write the job
cat > "$work/eco.yaml" <<YAML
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
threads: $threads
budget_wall_s: 1200
report_json: 'eco.json'
log_file: 'eco.log'
YAML

# Prove the frozen netlist against the changed RTL
# The claim is that of the release proof. Registers cannot be paired one to
# one, because the reference gives most of them generated names.
cd "$work"
echo "eco equivalence: proving the netlist against the RTL with $threads threads, in $work"
status=0
eqcheck --config eco.yaml || status=$?
echo "eco equivalence: exit $status"
exit $status
