# Timing of one corner and mode

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
source flow/one_corner.tcl
source tools/eco_hooks.tcl
set_thread_count 4
read_db $::env(ECO_DATABASE)

# Extract ahead of the constraints
# The SDC takes its port reference from the clock arrivals at read time,
# so the wires must be known by then.
source $platform/setRC.tcl
if {[info exists ::env(ECO_SPEF)]} {
    read_spef $::env(ECO_SPEF)
} else {
    extract_for_timing $platform/rcx_patterns.rules
}

# Read the mode
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(NADOR_SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
set_propagated_clock [all_clocks]

# Report the worst paths
set prefix $::env(ECO_REPORTS)_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format end > $prefix.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $prefix.rpt
report_checks -path_delay min -fields {slew capacitance} >> $prefix.rpt
report_check_types -max_slew -max_capacitance -violators >> $prefix.rpt

# Write the figures
proc worst_end {side} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
    get_full_name [get_property $path endpoint]
}
set figures [dict create mode $mode corner $corner \
    setup_ps [format %.2f [sta::worst_slack -max]] setup_end [worst_end max] \
    hold_ps [format %.2f [sta::worst_slack -min]] hold_end [worst_end min] \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count] \
    fanout_violations [sta::max_fanout_violation_count]]
set out [open $::env(ECO_FIGURES) w]
puts $out $figures
close $out
puts "eco_timing: $figures"
