# Timing model of one corner

set corner $::env(MODEL_CORNER)
source flow/one_corner.tcl
source flow/view_header.tcl
read_db $build_dir/final/nador_l1d.odb
set ::env(NADOR_SDC_MODE) func
set ::env(NADOR_SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
read_spef $build_dir/final/nador_l1d.spef

# Time each gate input on its own where the level's settings ask for it
# Release 1.0's models keep the layout tool's default.
if {[info exists model_inputs_one_by_one] && $model_inputs_one_by_one} {
    source tools/view_hooks.tcl
    time_inputs_one_by_one
}
write_timing_model -library_name nador_l1d_$corner $build_dir/final/nador_l1d_$corner.lib
head_view $build_dir/final/nador_l1d_$corner.lib "/*" "*/" "timing model, $corner corner"
