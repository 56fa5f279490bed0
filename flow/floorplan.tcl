# Floorplan stage

source flow/views.tcl
set_thread_count 8

# Read the netlist
foreach file $lef_files { read_lef $file }
foreach file $lib_files { read_liberty $file }
set_dont_use $dont_use_cells
read_verilog build/synth/nador_l1d.v
link_design nador_l1d

set ::env(NADOR_SDC_MODE) layout
read_sdc constraints/nador_l1d.sdc
source $platform/setRC.tcl

# Make the outline
# The core is a whole number of rows and sites, so nothing is lost to snapping.
# Its height is a multiple of 2.16 um (eight rows) and its lower edge lies on
# the 0.048 um M4 track grid, where the RAMs snap to, so that the RAMs can be
# flush with the top and bottom core edges.
set site_width 0.054
set row_height 0.270
set die_width 225.0
set die_height 195.12
set core_rows 712
set core_sites 4128
set margin_x [expr {($die_width - $core_sites * $site_width) / 2}]
set margin_y [expr {($die_height - $core_rows * $row_height) / 2}]
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites \
    -core_space [list $margin_y $margin_y $margin_x $margin_x]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

# Place macros, pins and taps
source flow/macros.tcl
source flow/pins.tcl

# Keep rows 1.5 um from the macros for pin access
set macro_halo 1.5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in scan flops before the grid is built
source flow/scan_swap.tcl

source flow/power.tcl

# Check macros and supplies
set check_timing 0
source flow/checks.tcl

# Save the stage
file mkdir build/floorplan
write_db build/floorplan/nador_l1d.odb
write_def build/floorplan/nador_l1d.def
