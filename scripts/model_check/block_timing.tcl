# Port timing of the routed block

set corner $::env(MODEL_CHECK_CORNER)
set design $::env(MODEL_CHECK_DESIGN)
set_thread_count 1
source flow/one_corner.tcl
foreach file $lef_files { read_lef $file }
read_def $design.def
puts "block_timing: $design.def at the $corner corner, mode func"

# Read parasitics, then constraints, as sign-off does
# The SDC picks its reference register from the extracted clock tree.
read_spef $design.spef
set ::env(NADOR_SDC_MODE) func
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
puts "block_timing: constraints read"

# Report the reference register of the port budgets
set references [array get ::clock_arrival::chosen]
if {[llength $references] != 2} { error "block_timing: expected one reference register, found {$references}" }
set reference [lindex $references 1]
puts [format "block_timing: reference %s early %.3f late %.3f" [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]

# Report the worst slack through each port, with its SDC group
# The clock port and ports held constant by case analysis are left out, and
# a port that reaches no timing check has no slack.
foreach {group ports} [list core_requests $core_inputs core_responses $core_outputs l2_inputs $l2_inputs \
        l2_outputs $l2_outputs reset_scan [concat $test_inputs $test_outputs]] {
    foreach port $ports { set member([get_full_name $port]) $group }
}
proc port_slack {port side} {
    set path [sta::vertex_worst_slack_path [lindex [[sta::get_port_pin $port] vertices] 0] $side]
    if {$path eq "NULL"} { return none }
    format %.3f [sta::time_sta_ui [$path slack]]
}
sta::find_requireds
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set name [get_full_name $port]
    set group [expr {[info exists member($name)] ? $member($name) : "none"}]
    puts "block_timing: port $name [get_property $port direction] $group setup [port_slack $port max] hold [port_slack $port min]"
}
puts "block_timing: done"
