# Timing model of one corner of the ECO 1 layout

set corner $::env(MODEL_CORNER)
source flow/one_corner.tcl
source eco/view_header.tcl
source tools/view_hooks.tcl
read_db build/eco1/final/nador_l1d.odb
set ::env(NADOR_SDC_MODE) func
set ::env(NADOR_SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
read_spef build/eco1/final/nador_l1d.spef
# Time each gate input on its own, as sign-off does: with the layout tool's
# default, six input hold arcs came out up to 12.6 ps larger than the block
# needs (run 2026-12-21-model-joint-inputs)
time_inputs_one_by_one
write_timing_model -library_name nador_l1d_$corner build/eco1/final/nador_l1d_$corner.lib
head_view build/eco1/final/nador_l1d_$corner.lib "/*" "*/" "timing model, $corner corner"
