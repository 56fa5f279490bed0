# Final views of the ECO 1 layout

source flow/views.tcl
source eco/view_header.tcl
foreach file $lib_files { read_liberty $file }
read_db build/eco1/layout/nador_l1d.odb

# Write the layout for sign-off and the stream
file mkdir build/eco1/final
write_db build/eco1/final/nador_l1d.odb
write_def build/eco1/final/nador_l1d.def

# Write the netlist, parasitics and constraints
write_verilog build/eco1/final/nador_l1d.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} build/eco1/final/nador_l1d_pg.v
set ::env(NADOR_SDC_MODE) func
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef build/eco1/final/nador_l1d.spef
write_sdc build/eco1/final/nador_l1d.sdc
head_view build/eco1/final/nador_l1d.sdc "#" "" "constraints, mode func"

# Write the abstract
write_abstract_lef -bloat_occupied_layers build/eco1/final/nador_l1d.lef
head_view build/eco1/final/nador_l1d.lef "#" "" abstract
