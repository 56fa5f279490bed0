# Detailed placement stage

source flow/views.tcl
set_thread_count 8

foreach file $lib_files { read_liberty $file }
set_dont_use $dont_use_cells
read_db $build_dir/global/nador_l1d.odb
set ::env(NADOR_SDC_MODE) layout
read_sdc constraints/nador_l1d.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Repair slew, capacitance and fanout
# This also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement

# Report timing in the functional mode
# Clocks are still ideal; scan_en is held low as in the func sign-off mode.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
file mkdir $build_dir/place
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/place/timing_end.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout capacitance slew} > $build_dir/place/timing_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/place/timing_hold.rpt
report_wns > $build_dir/place/summary.rpt
report_tns >> $build_dir/place/summary.rpt
report_worst_slack -min >> $build_dir/place/summary.rpt
report_design_area >> $build_dir/place/summary.rpt
report_cell_usage > $build_dir/place/cells.rpt

write_db $build_dir/place/nador_l1d.odb
write_def $build_dir/place/nador_l1d.def
write_verilog $build_dir/place/nador_l1d.v
