# Floorplan and scan check

source flow/views.tcl
foreach file $lef_files { read_lef $file }
set def $::env(FLOORPLAN_DEF)
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults 0
proc fault {text} {
    global faults
    puts "FAIL: $text"
    incr faults
}
proc microns {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}
puts "check_floorplan: reading $def"

# Targets of the outline
# Release 1.0's unless the compact derivative gives its own.
set target_utilization 53.0
if {[info exists ::env(FLOORPLAN_UTILIZATION)]} { set target_utilization $::env(FLOORPLAN_UTILIZATION) }
set pair_channel 10.0
if {[info exists ::env(FLOORPLAN_CHANNEL)]} { set pair_channel $::env(FLOORPLAN_CHANNEL) }
set max_die_area 43902.0
if {[info exists ::env(FLOORPLAN_MAX_DIE)]} { set max_die_area $::env(FLOORPLAN_MAX_DIE) }

# Check the die
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "check_floorplan: die %.3f x %.3f um, %.1f um2, aspect %.3f" $die_width $die_height \
    [expr {$die_width * $die_height}] $aspect]
if {$die_width * $die_height > $max_die_area} { fault "the die is larger than $max_die_area um2" }
if {$aspect > 1.3} { fault "the aspect ratio is above 1.3" }

# Check the utilization
# Cells, taps and macros over the core, held to the target within 3 points.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $target_utilization) > 3.0} {
    fault [format "utilization %.1f%% is outside %.0f%% +/- 3" $utilization $target_utilization]
}

# Check macro orientation and edge distance
puts "check_floorplan: checking [llength $macros] macros"
if {[llength $macros] != 19} { fault "[llength $macros] macros, 19 expected" }
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} { fault "$name is turned [$inst getOrient], only N and FN are allowed" }
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                     [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap < 0 || ($gap > 0 && $gap < 14 * $dbu)} {
            fault "$name stands [microns $gap] um from a core edge"
        }
    }
}

# Check the bank pairs
# Each pair is an FN bank west of an N bank, with a channel within 1 um of the
# floorplan's.
foreach half {even odd} {
    for {set pair 0} {$pair < 4} {incr pair} {
        set west [$block findInst "u_row_$half.u_bank_w[expr {2 * $pair}].u_ram"]
        set east [$block findInst "u_row_$half.u_bank_w[expr {2 * $pair + 1}].u_ram"]
        if {$west eq "NULL" || $east eq "NULL"} {
            fault "bank pair $pair of the $half half is missing"
            continue
        }
        set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || abs($channel - $pair_channel * $dbu) > $dbu} {
            fault "bank pair $pair of the $half half: [$west getOrient]/[$east getOrient] with a [microns $channel] um channel"
        }
    }
}

# Check the keep-outs
# No cell may enter a macro's 1.5 um halo, and every pair channel keeps its
# partial blockage.
set halo [expr {round(1.5 * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} { fault "[$inst getName] lies in the halo of [$macro getName]" }
        }
    }
}
if {$intruders > 5} { fault "[expr {$intruders - 5}] more cells lie in macro halos" }
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { incr partial }
}
puts "check_floorplan: $intruders cells in macro halos, $partial partial blockages"
if {$partial != 8} { fault "$partial partial blockages over the pair channels, 8 expected" }

# Check pin sides and the west order
set spans {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fault "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} { fault "supply pin $name is on $layer, not M9" }
        continue
    }
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { fault "pin $name is on $layer, above M7" }
    set edge other
    if {$x <= [$die xMin] + $dbu} { set edge west }
    if {$x >= [$die xMax] - $dbu} { set edge east }
    if {$y <= [$die yMin] + $dbu} { set edge south }
    if {$y >= [$die yMax] - $dbu} { set edge north }
    if {[string match core_* $name]} {
        set want west
        regexp {^core_(req|rsp)([01])_} $name -> kind port
        dict lappend spans $kind$port $y
    } elseif {[string match l2_* $name]} {
        set want east
    } else {
        set want south
    }
    if {$edge ne $want} { fault "pin $name is on the $edge edge, not $want" }
}
set order {req0 rsp0 rsp1 req1}
for {set i 0} {$i < 3} {incr i} {
    set upper [lindex $order $i]
    set lower [lindex $order [expr {$i + 1}]]
    if {[tcl::mathfunc::min {*}[dict get $spans $upper]] <= [tcl::mathfunc::max {*}[dict get $spans $lower]]} {
        fault "core_$upper pins are not all north of core_$lower pins"
    }
}
puts "check_floorplan: pin sides and west order checked"

# Trace the scan chains
# A chain runs from scan_in[k] through buffers to an SI pin, and from each QN
# to the next SI or to scan_out[k].
proc scan_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet]]
                }
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName]] }
    }
    return $found
}
set stitched {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
        set next [lsearch -all -inline -index 0 [scan_loads $net] flop]
        set ports [lsearch -all -inline -index 0 [scan_loads $net] port]
        set ports [lsearch -all -inline -index 1 $ports "scan_out*"]
        if {[llength $next] + [llength $ports] != 1} {
            fault "chain $chain forks or ends after $length flops"
            break
        }
        if {[llength $ports]} {
            if {[lindex $ports 0 1] ne "scan_out\[$chain\]"} { fault "chain $chain ends at [lindex $ports 0 1]" }
            break
        }
        set flop [lindex $next 0 1]
        if {[dict exists $stitched [$flop getName]]} {
            fault "chain $chain meets [$flop getName] twice"
            break
        }
        dict set stitched [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr flops }
    if {[regexp {^(DFF|DHL|DLL)} $master]} { fault "[$inst getName] is $master, not a scan flop" }
}
puts "check_floorplan: chain lengths $lengths, [dict size $stitched] of $flops scan flops stitched"
if {[dict size $stitched] != $flops} { fault "[expr {$flops - [dict size $stitched]}] scan flops are on no chain" }
if {[llength $lengths] == 16 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "chain lengths differ by more than one flop"
}

# Check the flow's routing layers
set settings [exec grep -h set_routing_layers {*}[glob flow/*.tcl]]
foreach line [split $settings \n] {
    if {![regexp {\-signal M(\d)-M(\d)} $line -> low high] || $high > 7} {
        fault "routing layers set beyond M7: $line"
    }
}
puts "check_floorplan: routing layers of the flow checked"

if {$faults} {
    puts "check_floorplan: $faults faults"
    exit 1
}
puts "check_floorplan: PASS"
