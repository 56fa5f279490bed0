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
# The die starts at the origin, so that the abstract's size is the die. The
# core is a whole number of rows and sites from a lower-left corner that lies
# on the site grid, the row grid and the 48 nm M4 track grid at once (2.16 um
# is the least such height), so that the RAMs, flush with the top and bottom
# core edges, have their M4 pins on tracks. The margin left over goes to the
# north edge, which has no pins.
set site_width 0.054
set row_height 0.270
set die_width 225.0
set die_height 195.12
set core_rows 712
set core_sites 4128
set core_left 1.08
set core_bottom 2.16
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_sites * $site_width}] \
        [expr {$core_bottom + $core_rows * $row_height}]]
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
