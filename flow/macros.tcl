# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the macros by master and hierarchy
set banks {}
set tags {}
set evict {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {$master eq "fakeram_256x64" && [regexp {u_row_(even|odd)[./]u_bank_w([0-7])[./]u_ram$} $name -> half way]} {
        dict set banks $half$way $name
    } elseif {$master eq "fakeram7_64x256" && [regexp {u_tag_lookup([01])[./]u_tag_ram[./]u_ram$} $name -> copy]} {
        dict set tags $copy $name
    } elseif {$master eq "fakeregfile_64x64" && [regexp {u_evict[./]u_buffer[./]u_ram$} $name]} {
        set evict $name
    } else {
        error "macros.tcl: $name ($master) is no known macro of the floorplan"
    }
}
if {[dict size $banks] != 16 || [dict size $tags] != 2 || $evict eq ""} {
    error "macros.tcl: found [dict size $banks] banks, [dict size $tags] tag copies and evict '$evict'"
}

# Set the row geometry
# A bank pair is two banks mirrored about a shared channel for the output
# registers and the way select. The east bank of each row is flush with the
# core edge; the slack of the row goes to the tag copy's inset on the west.
# The channel is 10 um unless the level's settings give pair_channel.
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size fakeram_256x64] bank_width bank_height
lassign [master_size fakeram7_64x256] tag_width tag_height
lassign [master_size fakeregfile_64x64] evict_width evict_height
set channel 10.0
if {[info exists pair_channel]} {
    set channel $pair_channel
}
set pair_pitch [expr {2 * $bank_width + $channel}]
set row_west [expr {$core_right - 4 * $pair_pitch - $tag_width}]
set tag_inset [expr {$row_west - $core_left}]
if {$tag_inset < 14.0} {
    error "macros.tcl: the bank row needs [expr {4 * $pair_pitch + $tag_width + 14.0}] um, the core is [expr {$core_right - $core_left}] um wide"
}
puts "macros.tcl: row of [format %.2f [expr {$core_right - $row_west + 14.0}]] um with the 14 um inset, tag copies [format %.2f $tag_inset] um from the west edge"

# Place the banks in mirrored pairs
# The west bank of a pair is flipped (FN) so that its pins face the channel.
set even_y [expr {$core_top - $bank_height}]
set odd_y $core_bottom
for {set pair 0} {$pair < 4} {incr pair} {
    set west_x [expr {$core_right - (4 - $pair) * $pair_pitch}]
    set east_x [expr {$west_x + $bank_width + $channel}]
    foreach {half y} [list even $even_y odd $odd_y] {
        place_macro -macro_name [dict get $banks $half[expr {2 * $pair}]] -location [list $west_x $y] -orientation MY
        place_macro -macro_name [dict get $banks $half[expr {2 * $pair + 1}]] -location [list $east_x $y] -orientation R0
    }
}

# Place the tag copies at the west ends, pins facing the port logic
place_macro -macro_name [dict get $tags 0] -location [list $row_west [expr {$core_top - $tag_height}]] -orientation R0
place_macro -macro_name [dict get $tags 1] -location [list $row_west $core_bottom] -orientation R0

# Place the eviction buffer at the east end of the center band
# It stands 14 um in from the east edge so that the write-back logic has
# rows with taps between it and the L2 pins.
set evict_x [expr {$core_right - 14.0 - $evict_width}]
set evict_y [expr {($core_bottom + $core_top - $evict_height) / 2}]
place_macro -macro_name $evict -location [list $evict_x $evict_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep the channels open for routing
# The channels take the bank output registers and the way select, so they are
# only thinned. The pins of 280 RAM bits meet in each channel. The blockage
# stops 2 um short of the banks to leave the row end caps outside it, and
# 2.16 um short of the north edge, where the even banks' clock pins lie, to
# leave room for the RAM clock tree's leaf buffers.
for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$core_right - (4 - $pair) * $pair_pitch + $bank_width + 2.0}]
    set right [expr {$left + $channel - 4.0}]
    create_blockage -region [list $left $even_y $right [expr {$core_top - 2.16}]] -max_density 60
    create_blockage -region [list $left $core_bottom $right [expr {$core_bottom + $bank_height}]] -max_density 60
}
