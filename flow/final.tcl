# Final views of the routed design

source flow/views.tcl
source flow/view_header.tcl
foreach file $lib_files { read_liberty $file }
read_db $build_dir/eco/nador_l1d.odb

# Write the layout for sign-off and the stream
file mkdir $build_dir/final
write_db $build_dir/final/nador_l1d.odb
write_def $build_dir/final/nador_l1d.def

# Write the netlist, parasitics and constraints
write_verilog $build_dir/final/nador_l1d.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/final/nador_l1d_pg.v
set ::env(NADOR_SDC_MODE) func
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build_dir/final/nador_l1d.spef
write_sdc $build_dir/final/nador_l1d.sdc
head_view $build_dir/final/nador_l1d.sdc "#" "" "constraints, mode func"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $build_dir/final/nador_l1d.lef
head_view $build_dir/final/nador_l1d.lef "#" "" abstract
