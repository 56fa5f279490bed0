# Global placement stage

source flow/views.tcl
set_thread_count 8

foreach file $lib_files { read_liberty $file }
set_dont_use $dont_use_cells
read_db $build_dir/floorplan/nador_l1d.odb
set ::env(NADOR_SDC_MODE) layout
read_sdc constraints/nador_l1d.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Spread the cells
# The target density is kept low because the macros leave a center band and
# narrow channels, and the cells should not crowd the channel mouths.
global_placement -timing_driven -density 0.60

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Buffer the ports
buffer_ports

# Check macros, supplies and endpoints
file mkdir $build_dir/global
set check_timing 1
set check_dir $build_dir/global
source flow/checks.tcl

write_db $build_dir/global/nador_l1d.odb
write_def $build_dir/global/nador_l1d.def
write_verilog $build_dir/global/nador_l1d.v
