# Routing stage

source flow/corners.tcl
source tools/route_hooks.tcl
set_thread_count 6

set_dont_use $dont_use_cells
read_db $build_dir/cts/nador_l1d.odb
set ::env(NADOR_SDC_MODE) layout
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Route on M2 to M7
# M8 and M9 hold the grid alone.
set_routing_layers -signal M2-M7 -clock M2-M7

# Route globally
file mkdir $build_dir/route
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns > $build_dir/route/summary_global.rpt
report_tns >> $build_dir/route/summary_global.rpt
report_worst_slack -min >> $build_dir/route/summary_global.rpt

# Tap late leaf gates earlier, then order the scan chains by the routed
# clock arrivals
# The incremental router is opened first so that it routes the new nets.
global_route -start_incremental
source flow/gate_taps.tcl
estimate_parasitics -global_routing
source flow/scan_order.tcl
estimate_parasitics -global_routing

# Read the constraints again, so that the port budgets start from the flop
# nearest the mean arrival of the routed tree
read_sdc constraints/nador_l1d.sdc

# Repair timing on the global routes
repair_timing -setup -skip_pin_swap

# Repair hold with margin, at the ends that miss it
# Sign-off aims at +10 ps of hold slack at every corner. The ECO stage
# repairs what the extracted routes still miss.
repair_hold_missed 12

# Repair slew after the hold buffers, which drive global-route wires
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_wns >> $build_dir/route/summary_global.rpt
report_tns >> $build_dir/route/summary_global.rpt
report_worst_slack -min >> $build_dir/route/summary_global.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $build_dir/route/timing_global.rpt

# Stop before detailed routing if setup is far off
# 30 ps is about what detailed routing and extraction have been seen to
# win back on this kit.
set setup_ps [sta::worst_slack -max]
if {$setup_ps < -30.0} {
    error "route: setup misses by [format %.1f [expr {-$setup_ps}]] ps on the global routes"
}

# Check antennas
# ASAP7 has no antenna rules, so this counts nothing; it runs to show so.
check_antennas -report_file $build_dir/route/antenna.rpt

# Route in detail
detailed_route -output_drc $build_dir/route/drc.rpt -or_seed 0 -droute_end_iter 64 -verbose 1

# Fill the rows
# Each threshold voltage needs fillers of its own implant. Decap cells
# take the wide gaps, which keeps the instance count down.
set fillers {}
foreach vt {L SL R} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# Count the router's violations again with the fill in place
detailed_route -check_only -output_drc $build_dir/route/drc_filled.rpt

# Save the routed design
# Write these before extraction, which drops the router's patches.
write_db $build_dir/route/nador_l1d.odb
write_def $build_dir/route/nador_l1d.def

# Time the routed design at both corners
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set_case_analysis 0 [get_ports scan_en]
report_wns > $build_dir/route/summary.rpt
report_tns >> $build_dir/route/summary.rpt
report_worst_slack -min >> $build_dir/route/summary.rpt
report_design_area >> $build_dir/route/summary.rpt
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/route/timing_end.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $build_dir/route/timing_paths.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast > $build_dir/route/timing_hold.rpt
foreach corner {slow fast} {
    report_clock_skew -scenes $corner > $build_dir/route/skew_$corner.rpt
    report_clock_latency -scenes $corner > $build_dir/route/latency_$corner.rpt
}
