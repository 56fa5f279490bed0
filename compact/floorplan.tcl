# Compact floorplan stage

source flow/views.tcl
set_thread_count 8

# Read the netlist
foreach file $lef_files { read_lef $file }
foreach file $lib_files { read_liberty $file }
set_dont_use $dont_use_cells
read_verilog $build_dir/synth/nador_l1d.v
link_design nador_l1d

set ::env(NADOR_SDC_MODE) layout
read_sdc constraints/nador_l1d.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Measure the content
# Each flop counts at the area of the scan flop that replaces it, and taps at
# release 1.0's 8.1 per row (5,798 on 712 rows).
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
}
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area_per_row [expr {8.1 * [area_of $tap_master]}]

# Size the core width by the bank row
# A row holds the tag copy 14 um in from the west edge, then four mirrored
# bank pairs with a channel each (Nador-L1D compact floorplan, Outline).
set site ""
foreach library [$db getLibs] {
    set found [$library findSite asap7sc7p5t]
    if {$found ne "NULL"} { set site $found }
}
if {$site eq ""} { error "floorplan: no site asap7sc7p5t" }
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set bank [$db findMaster fakeram_256x64]
set tag [$db findMaster fakeram7_64x256]
set tag_inset 14.0
set row_width [expr {$tag_inset + double([$tag getWidth]) / $dbu + 8 * double([$bank getWidth]) / $dbu + 4 * $pair_channel}]
set core_sites [expr {int(ceil($row_width / $site_width - 1e-9))}]
set core_width [expr {$core_sites * $site_width}]

# Size the core height by the content
# The height moves in steps of eight rows (2.16 um), so that the RAMs, flush
# with the top and bottom core edges, keep their M4 pins on tracks. The core
# takes the most such rows that still hold the content at the target.
set step 8
set core_rows $step
while {1} {
    set rows [expr {$core_rows + $step}]
    set used [expr {$cell_area + $macro_area + $rows * $tap_area_per_row}]
    if {100.0 * $used / ($core_width * $rows * $row_height) < $target_utilization} break
    set core_rows $rows
}
set core_height [expr {$core_rows * $row_height}]
set used [expr {$cell_area + $macro_area + $core_rows * $tap_area_per_row}]
puts [format "floorplan: cells %.1f um2, RAMs %.1f um2, taps about %.1f um2" $cell_area $macro_area \
    [expr {$core_rows * $tap_area_per_row}]]
puts [format "floorplan: row %.3f um, core %d sites x %d rows, %.3f x %.3f um, content %.2f%%" $row_width \
    $core_sites $core_rows $core_width $core_height [expr {100.0 * $used / ($core_width * $core_height)}]]

# Make the outline
# The core's lower left corner lies on the site, row and M4 track grids, as
# in release 1.0. The die keeps 1.08 um on the east and 0.72 um on the north.
set core_left 1.08
set core_bottom 2.16
set die_width [expr {$core_left + $core_width + 1.08}]
set die_height [expr {$core_bottom + $core_height + 0.72}]
set die_area [expr {$die_width * $die_height}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "floorplan: die %.3f x %.3f um, %.1f um2, aspect %.3f" $die_width $die_height $die_area $aspect]
if {$die_area > $max_die_area || $aspect > 1.3} {
    error "floorplan: the die breaks the outline's limits"
}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

# Place macros, pins and taps
source flow/macros.tcl
source flow/pins.tcl

set macro_halo 1.5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in scan flops before the grid is built
source flow/scan_swap.tcl

source flow/power.tcl

# Check macros and supplies
set check_timing 0
source flow/checks.tcl

# Report the content as placed
set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [area_of [$inst getMaster]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "floorplan: content %.1f um2, utilization %.2f%%" $used $utilization]
if {$utilization < $target_utilization || $utilization > $target_utilization + 1.0} {
    error [format "floorplan: utilization %.2f%% is off the %.0f%% target" $utilization $target_utilization]
}

# Save the stage
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/nador_l1d.odb
write_def $build_dir/floorplan/nador_l1d.def
