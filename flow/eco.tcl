# Timing ECO on the routed design

source flow/eco_corners.tcl
source tools/eco_hooks.tcl
set_thread_count 4
set started [clock seconds]

set_dont_use $dont_use_cells
set input $build_dir/route/nador_l1d.odb
set output $build_dir/eco/nador_l1d.odb
file mkdir $build_dir/eco
foreach file [glob -nocomplain $build_dir/eco/timing_* $build_dir/eco/session_*] { file delete $file }
read_db $input
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Aims beyond the limits of zero slack
# Hold is aimed 3 ps further in this timer, because on short scan paths it
# read up to 2.8 ps more slack than sign-off at the typical and fast
# corners. Setup needs no such allowance: it read 18 ps less than sign-off.
# A level's settings may aim either further.
if {![info exists hold_aim_ps]} {
    set hold_aim_ps 13.0
}
if {![info exists setup_aim_ps]} {
    set setup_aim_ps 30.0
}
set max_rounds 3

proc progress {text} {
    puts [format "eco: %4d s  %s" [expr {[clock seconds] - $::started}] $text]
}

# Extract a saved DEF in the open tool
# A level that sets reference_extraction times the ECO with these
# parasitics. On the compact layout this tool's own extraction read up to
# 5.8 ps more hold slack than the open tool's, which sign-off uses, where
# release 1.0 saw 2.8 ps.
proc reference_spef {def spef} {
    set ::env(REFERENCE_DEF) $def
    set ::env(REFERENCE_SPEF) $spef
    set log [file rootname $spef].log
    if {[catch { exec openroad -no_init -exit flow/reference_parasitics.tcl > $log 2>@1 }] ||
        ![file exists $spef]} {
        error "eco: extraction of $def failed, see $log"
    }
    progress "extracted $def into $spef"
}

proc use_reference {} {
    expr {[info exists ::reference_extraction] && $::reference_extraction}
}

# Time a saved design one corner and mode at a time
# Every corner and mode gets a session of its own, as at sign-off. With
# several corners loaded, the SDC's port reference is one register for all
# of them, and input hold paths then read 0.5 to 1.4 ps off in trials.
proc time_design {database def tag} {
    set results {}
    unset -nocomplain ::env(ECO_SPEF)
    if {[use_reference]} {
        reference_spef $def $::build_dir/eco/reference_$tag.spef
        set ::env(ECO_SPEF) $::build_dir/eco/reference_$tag.spef
    }
    foreach mode {func shift} {
        foreach corner {slow typical fast} {
            set figures $::build_dir/eco/timing_${tag}_${mode}_$corner.txt
            file delete $figures
            set ::env(ECO_DATABASE) $database
            set ::env(ECO_MODE) $mode
            set ::env(ECO_CORNER) $corner
            set ::env(ECO_REPORTS) $::build_dir/eco/timing_$tag
            set ::env(ECO_FIGURES) $figures
            set log $::build_dir/eco/timing_${tag}_${mode}_$corner.log
            if {[catch { exec [info nameofexecutable] -exit flow/eco_timing.tcl > $log 2>@1 }]} {
                error "eco: timing of $database in $mode at $corner failed, see $log"
            }
            set channel [open $figures]
            lappend results [read -nonewline $channel]
            close $channel
        }
    }
    progress "timed $database ($tag)"
    return $results
}

# Aims and limits missed
proc misses {results} {
    set found {}
    foreach figures $results {
        set where "[dict get $figures mode] [dict get $figures corner]"
        set setup_floor [expr {[dict get $figures corner] eq "slow" ? $::setup_aim_ps : 0.0}]
        if {[dict get $figures setup_ps] < $setup_floor} {
            lappend found "setup $where [dict get $figures setup_ps] ps at [dict get $figures setup_end]"
        }
        if {[dict get $figures hold_ps] < $::hold_aim_ps} {
            lappend found "hold $where [dict get $figures hold_ps] ps at [dict get $figures hold_end]"
        }
        foreach kind {slew capacitance fanout} {
            if {[dict get $figures ${kind}_violations] > 0} {
                lappend found "$kind $where [dict get $figures ${kind}_violations] pins over the limit"
            }
        }
    }
    return $found
}

proc worst_of {results key} {
    set worst ""
    foreach figures $results {
        set value [dict get $figures $key]
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    return $worst
}

proc placement_of {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Find the inputs that meet logic without a buffer
# Sign-off wants a buffer at every input that switches. Repair may remove
# the one that global placement put at a port, as the clock tree stage's
# repair did once on the compact layout.
proc unbuffered_inputs {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

# Time the routed design
set before [time_design $input $build_dir/route/nador_l1d.def before]
set results $before
set open_misses [misses $results]
foreach port [unbuffered_inputs] {
    lappend open_misses "port buffer at $port"
}
foreach miss $open_misses { progress "to repair: $miss" }

# Fillers as at routing
set fillers {}
foreach vt {L SL R} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}

# Note the cells before any change
set original {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} continue
    dict set original [$inst getName] [placement_of $inst]
}

# Repair hold to the aim itself
# Routing the new buffers moved hold by under 0.1 ps in trials, so a round
# that falls short is followed by one with the margin raised by the
# shortfall. Starting 0.5 ps past the aim cost half as many buffers again.
set round 0
set hold_margin_ps $hold_aim_ps
set drc_count 0
set wiring_faults 0
set parasitics_read 0
while {[llength $open_misses] && $round < $max_rounds} {
    incr round
    progress [format "round %d, hold margin %.2f ps" $round $hold_margin_ps]

    # Extract the present wires
    # The SDC comes after the first extraction, because it takes the port
    # reference from the clock arrivals with wires. With the reference
    # extraction, the last timing's parasitics are those of this design.
    if {[use_reference]} {
        read_spef $::env(ECO_SPEF)
    } else {
        extract_for_timing $platform/rcx_patterns.rules
    }
    if {!$parasitics_read} {
        unset -nocomplain ::env(SIGNOFF_MODE)
        set ::env(NADOR_SDC_MODE) layout
        set ::clock_tree_built 1
        read_sdc constraints/nador_l1d.sdc
        set_propagated_clock [all_clocks]
        set parasitics_read 1
    }
    foreach corner {slow typical fast} {
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format end \
            > $build_dir/eco/session_round${round}_$corner.rpt
    }
    progress [format "round %d before repair: setup %.2f ps, hold %.2f ps, all corners" $round \
        [sta::worst_slack -max] [sta::worst_slack -min]]

    # Open the edit
    remove_fillers
    set placed {}
    foreach inst [$block getInsts] { dict set placed [$inst getName] [placement_of $inst] }
    global_route -start_incremental

    # Buffer the inputs that lost their port buffer
    foreach port [unbuffered_inputs] {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port -buffer_name port_buffer
        progress "buffered input $port"
    }

    # Repair slew and load only where a corner breaks a limit
    if {[lsearch -glob $open_misses {slew *}] >= 0 || [lsearch -glob $open_misses {capacitance *}] >= 0} {
        repair_design -slew_margin 10 -cap_margin 10
    }

    # Repair setup, then hold with setup kept at its aim
    # Cells stay where they are and the logic keeps its form, so that the
    # edit stays local. Hold repair pads only the ends under the margin.
    if {[lsearch -glob $open_misses {setup *}] >= 0} {
        repair_setup_locally $setup_aim_ps
    }
    repair_hold_locally $hold_margin_ps $setup_aim_ps
    progress [format "round %d after repair: setup %.2f ps, hold %.2f ps, all corners" $round \
        [sta::worst_slack -max] [sta::worst_slack -min]]

    # Legalize new and changed cells only
    # Every cell that kept its master and place is LOCKED, so that the
    # legalizer moves only the repair's cells, and PLACED again afterwards.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [placement_of $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    # Route the changed nets
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco/drc_route.rpt -or_seed 0 -droute_end_iter 64 -verbose 1
    progress "round $round routed"

    # Fill the rows again
    filler_placement $fillers
    global_connect
    check_placement

    # Check the routing with the fill in place
    detailed_route -check_only -output_drc $build_dir/eco/drc.rpt
    set drc_count [detailed_route_num_drvs]
    set wiring_faults [wiring_faults]
    if {$drc_count > 0 || $wiring_faults > 0} {
        error "eco: round $round leaves $drc_count routing violations and $wiring_faults wiring faults ($build_dir/eco/drc.rpt)"
    }

    # Save before the next extraction, which drops the router's patches
    write_db $output
    write_def $build_dir/eco/nador_l1d.def

    set results [time_design $output $build_dir/eco/nador_l1d.def round$round]
    set open_misses [misses $results]
    foreach miss $open_misses { progress "left after round $round: $miss" }

    # Raise the margin by the shortfall
    set shortfall [expr {$hold_aim_ps - [worst_of $results hold_ps]}]
    if {$shortfall > 0} {
        set hold_margin_ps [expr {$hold_margin_ps + $shortfall + 0.1}]
    }
}

# Copy the routed design when nothing needs repair
if {$round == 0} {
    file copy -force $input $output
    write_def $build_dir/eco/nador_l1d.def
    detailed_route -check_only -output_drc $build_dir/eco/drc.rpt
    set drc_count [detailed_route_num_drvs]
    set wiring_faults [wiring_faults]
    progress "nothing to repair: $output is a copy of $input"
}

# List added, resized and removed cells
set added {}
set resized {}
set removed {}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    dict set present $name 1
    set master [[$inst getMaster] getName]
    if {![dict exists $original $name]} {
        dict lappend added $master $name
    } elseif {[lindex [dict get $original $name] 0] ne $master} {
        lappend resized [list $name [lindex [dict get $original $name] 0] $master]
    }
}
dict for {name entry} $original {
    if {![dict exists $present $name]} { lappend removed [list $name [lindex $entry 0]] }
}
set changes [open $build_dir/eco/changes.rpt w]
puts $changes [format "%-9s %-44s %-26s %s" change instance from to]
foreach master [lsort [dict keys $added]] {
    foreach name [lsort [dict get $added $master]] {
        puts $changes [format "%-9s %-44s %-26s %s" added $name - $master]
    }
}
foreach entry [lsort -index 0 $resized] {
    lassign $entry name from to
    puts $changes [format "%-9s %-44s %-26s %s" resized $name $from $to]
}
foreach entry [lsort -index 0 $removed] {
    lassign $entry name from
    puts $changes [format "%-9s %-44s %-26s %s" removed $name $from -]
}
close $changes

# Write the summary
set added_count 0
set added_kinds {}
foreach master [lsort [dict keys $added]] {
    set count [llength [dict get $added $master]]
    incr added_count $count
    lappend added_kinds "$count $master"
}
set resized_kinds {}
foreach entry $resized { dict incr resized_kinds "[lindex $entry 1] to [lindex $entry 2]" }
set lines {}
lappend lines "ECO of $input into $output"
lappend lines ""
lappend lines [format "%-6s %-8s %10s %10s %10s %10s %6s %6s" mode corner setup_was setup_now hold_was hold_now slew cap]
foreach was $before now $results {
    lappend lines [format "%-6s %-8s %10.2f %10.2f %10.2f %10.2f %6d %6d" [dict get $now mode] [dict get $now corner] \
        [dict get $was setup_ps] [dict get $now setup_ps] [dict get $was hold_ps] [dict get $now hold_ps] \
        [dict get $now slew_violations] [dict get $now capacitance_violations]]
}
lappend lines ""
lappend lines "Slacks in ps, one session for each corner and mode; slew and cap count pins over their limits."
lappend lines "Aims: setup $setup_aim_ps ps at the slow corner, hold $hold_aim_ps ps at every corner."
lappend lines "Rounds: $round, last hold margin [format %.2f $hold_margin_ps] ps"
proc count_line {label count kinds} {
    if {$count == 0} { return "$label: 0" }
    return "$label: $count ([join $kinds {, }])"
}
lappend lines [count_line "Cells added" $added_count $added_kinds]
lappend lines [count_line "Cells resized" [llength $resized] [lmap {kind count} $resized_kinds { string cat "$count " $kind }]]
lappend lines "Cells removed: [llength $removed]"
lappend lines "Routing violations: $drc_count, wiring faults: $wiring_faults"
if {[llength $open_misses]} {
    foreach miss $open_misses { lappend lines "Aim missed: $miss" }
} else {
    lappend lines "Every aim is met."
}
lappend lines "Run time: [expr {[clock seconds] - $started}] s"
set summary [open $build_dir/eco/summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# Fail on a broken limit
# Missing an aim only warns; negative slack or a pin over its limit fails.
foreach figures $results {
    if {[dict get $figures setup_ps] < 0 || [dict get $figures hold_ps] < 0 ||
        [dict get $figures slew_violations] + [dict get $figures capacitance_violations] > 0} {
        error "eco: [dict get $figures mode] [dict get $figures corner] breaks a limit: $figures"
    }
}
if {$drc_count > 0 || $wiring_faults > 0} {
    error "eco: $drc_count routing violations and $wiring_faults wiring faults"
}
set unbuffered [unbuffered_inputs]
if {[llength $unbuffered]} {
    error "eco: inputs without a port buffer: $unbuffered"
}
