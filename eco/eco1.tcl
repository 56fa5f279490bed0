# ECO 1: idle bus gating on the v1.0 routed design

source flow/eco_corners.tcl
source tools/eco_hooks.tcl
set_thread_count 4
set started [clock seconds]

set_dont_use $dont_use_cells
set input build/final/nador_l1d.odb
set work build/eco1/layout
set output $work/nador_l1d.odb
file mkdir $work
foreach file [glob -nocomplain $work/timing_* $work/*.rpt] { file delete $file }
read_db $input
set block [ord::get_db_block]
set db [ord::get_db]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

proc progress {text} {
    puts [format "eco1: %4d s  %s" [expr {[clock seconds] - $::started}] $text]
}

# Time a saved design one corner and mode at a time
# Each corner and mode gets a session of its own, as at sign-off.
proc time_design {database tag} {
    set results {}
    foreach mode {func shift} {
        foreach corner {slow typical fast} {
            set figures $::work/timing_${tag}_${mode}_$corner.txt
            file delete $figures
            set ::env(ECO_DATABASE) $database
            set ::env(ECO_MODE) $mode
            set ::env(ECO_CORNER) $corner
            set ::env(ECO_REPORTS) $::work/timing_$tag
            set ::env(ECO_FIGURES) $figures
            set log $::work/timing_${tag}_${mode}_$corner.log
            if {[catch { exec [info nameofexecutable] -exit flow/eco_timing.tcl > $log 2>@1 }]} {
                error "eco1: timing of $database in $mode at $corner failed, see $log"
            }
            set channel [open $figures]
            lappend results [read -nonewline $channel]
            close $channel
        }
    }
    progress "timed $database ($tag)"
    return $results
}

proc placement_of {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Buses and their valids
# Address bits [2:0] are unread by the design and stay as they are.
set gated {}
foreach port {0 1} {
    set bits {}
    for {set i 3} {$i < 36} {incr i} { lappend bits "core_req${port}_addr\[$i\]" }
    for {set i 0} {$i < 4} {incr i} { lappend bits "core_req${port}_op\[$i\]" }
    for {set i 0} {$i < 64} {incr i} { lappend bits "core_req${port}_wdata\[$i\]" }
    for {set i 0} {$i < 8} {incr i} { lappend bits "core_req${port}_be\[$i\]" }
    for {set i 0} {$i < 6} {incr i} { lappend bits "core_req${port}_id\[$i\]" }
    dict set gated core_req${port}_valid $bits
}
set bits {}
for {set i 0} {$i < 128} {incr i} { lappend bits "l2_fill_data\[$i\]" }
for {set i 0} {$i < 2} {incr i} { lappend bits "l2_fill_chunk\[$i\]" }
for {set i 0} {$i < 5} {incr i} { lappend bits "l2_fill_id\[$i\]" }
dict set gated l2_fill_valid $bits

# Note the cells before the change
set original {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} continue
    dict set original [$inst getName] [placement_of $inst]
}

# Find the buffer that each port drives alone
proc port_buffer {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco1: no port $port" }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { error "eco1: port $port drives [llength $loads] pins, not one buffer" }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        error "eco1: port $port drives [$inst getName] ([[$inst getMaster] getName]), not a buffer"
    }
    return $inst
}

proc output_net {inst} {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} { error "eco1: [$inst getName] drives no net" }
    return $net
}

proc make_cell {master_name name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "eco1: no cell $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $name" }
    return $iterm
}

proc safe_name {port} { string map {[ _ ] ""} $port }

# Open the edit
# The fill comes out so that the new cells find room, and every cell of
# v1.0 is locked before legalization.
remove_fillers
global_route -start_incremental
set touched {}
set added_gates 0
set added_buffers 0

# Gate each bus bit right after its port buffer
# Cells and nets get different names, since a netlist reader takes a cell
# and a net of one name as a clash.
# The AND takes the buffer's output and the bus's enable and drives the
# net that the buffer drove, so the hold buffers and logic behind it see
# a still bus while valid is low.
set gates_of {}
dict for {valid bits} $gated {
    foreach port $bits {
        set buffer [port_buffer $port]
        set net [output_net $buffer]
        set raw [odb::dbNet_create $block eco1_raw_[safe_name $port]]
        [$buffer getFirstOutput] disconnect
        [$buffer getFirstOutput] connect $raw
        lassign [$buffer getLocation] x y
        set gate [make_cell AND2x2_ASAP7_75t_L eco1_gate_[safe_name $port] $x $y]
        [pin_of $gate A] connect $raw
        [pin_of $gate Y] connect $net
        dict lappend gates_of $valid $gate
        lappend touched $net $raw
        incr added_gates
    }
}
progress "$added_gates bus gates inserted"

# Drive the gates' enables from each valid's port buffer
# The gates of one bus are taken in groups of twelve along the edge, each
# group behind a buffer of its own, and the group buffers behind one root
# buffer beside the valid's port buffer.
set group_size 12
dict for {valid gates} $gates_of {
    set valid_buffer [port_buffer $valid]
    set valid_net [output_net $valid_buffer]
    lassign [$valid_buffer getLocation] x y
    set root [make_cell BUFx4_ASAP7_75t_L eco1_enable_buffer_[safe_name $valid] $x $y]
    set trunk [odb::dbNet_create $block eco1_enable_[safe_name $valid]]
    [pin_of $root A] connect $valid_net
    [pin_of $root Y] connect $trunk
    lappend touched $valid_net $trunk
    incr added_buffers

    set ordered [lsort -integer -index 1 [lmap gate $gates { list $gate {*}[$gate getLocation] }]]
    set ordered [lsort -integer -index 2 $ordered]
    set group 0
    for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
        set members [lrange $ordered $first [expr {$first + $group_size - 1}]]
        set xs [lmap member $members { lindex $member 1 }]
        set ys [lmap member $members { lindex $member 2 }]
        set middle [expr {[llength $members] / 2}]
        set gx [lindex [lsort -integer $xs] $middle]
        set gy [lindex [lsort -integer $ys] $middle]
        set branch_buffer [make_cell BUFx4_ASAP7_75t_L eco1_enable_buffer_[safe_name $valid]_$group $gx $gy]
        set branch [odb::dbNet_create $block eco1_enable_[safe_name $valid]_$group]
        [pin_of $branch_buffer A] connect $trunk
        [pin_of $branch_buffer Y] connect $branch
        foreach member $members { [pin_of [lindex $member 0] B] connect $branch }
        lappend touched $branch
        incr added_buffers
        incr group
    }
}
progress "$added_buffers enable buffers inserted"

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $original [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
set moved 0
dict for {name entry} $original {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [placement_of $inst] ne $entry} { incr moved }
}
if {$moved} { error "eco1: $moved cells of v1.0 moved or went missing in legalization" }
progress "new cells legalized, no v1.0 cell moved"

# Route the changed nets
# Their old wires are dropped, since the nets' drivers or loads changed.
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $work/drc_route.rpt -or_seed 0 -droute_end_iter 64 -verbose 1
progress "routed"

# Fill the rows again
set fillers {}
foreach vt {L SL R} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# Check the routing with the fill in place
detailed_route -check_only -output_drc $work/drc.rpt
set drc_count [detailed_route_num_drvs]
set wiring_faults [wiring_faults]
if {$drc_count > 0 || $wiring_faults > 0} {
    error "eco1: the edit leaves $drc_count routing violations and $wiring_faults wiring faults ($work/drc.rpt)"
}

# Save before extraction, which drops the router's patches
write_db $output
write_def $work/nador_l1d.def

# Time every corner and mode
set results [time_design $output edit]
set lines {}
lappend lines [format "%-6s %-8s %10s %10s %6s %6s %6s" mode corner setup hold slew cap fanout]
foreach figures $results {
    lappend lines [format "%-6s %-8s %10.2f %10.2f %6d %6d %6d" [dict get $figures mode] [dict get $figures corner] \
        [dict get $figures setup_ps] [dict get $figures hold_ps] [dict get $figures slew_violations] \
        [dict get $figures capacitance_violations] [dict get $figures fanout_violations]]
}
lappend lines ""
lappend lines "Slacks in ps, one session for each corner and mode; slew, cap and fanout count pins over their limits."
lappend lines "Cells added: [expr {$added_gates + $added_buffers}] ($added_gates AND2x2_ASAP7_75t_L, $added_buffers BUFx4_ASAP7_75t_L)"
lappend lines "Cells of v1.0 moved or removed: 0"
lappend lines "Routing violations: $drc_count, wiring faults: $wiring_faults"
lappend lines "Run time: [expr {[clock seconds] - $started}] s"
set summary [open $work/summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
