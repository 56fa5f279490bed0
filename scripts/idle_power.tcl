# Idle and full-load power of the routed design

# Choose what the level judges
# Release 1.0 judges the held-bus window only. From release 1.1 the random-bus
# window is judged as well, also in the compact derivative, so an unset or
# unknown level stops the check.
if {![info exists ::env(POWER_LEVEL)]} {
    error "idle_power: POWER_LEVEL is not set (nador_l1d, nador_l1d_eco1 or nador_l1d_compact)"
}
set level $::env(POWER_LEVEL)
switch -exact -- $level {
    nador_l1d { set judge_random 0 }
    nador_l1d_eco1 { set judge_random 1 }
    nador_l1d_compact { set judge_random 1 }
    default { error "idle_power: unknown POWER_LEVEL '$level' (nador_l1d, nador_l1d_eco1 or nador_l1d_compact)" }
}
puts "idle_power: level $level, random-bus window [expr {$judge_random ? {judged} : {not judged}}]"

source flow/views.tcl
foreach file $lef_files { read_lef $file }

# Read the typical corner
set typical_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_${vt}_TT_nldm_220122 SIMPLE_${vt}_TT_nldm_211120 AO_${vt}_TT_nldm_211120 OA_${vt}_TT_nldm_211120} {
        lappend typical_libs $lib_dir/asap7sc7p5t_[subst $group].lib.gz
    }
    lappend typical_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach master $macro_masters { lappend typical_libs $lib_dir/$master.lib }
foreach file $typical_libs { read_liberty $file }

# Read the routed design with its tree and parasitics
puts "idle_power: reading $::env(POWER_DEF) and $::env(POWER_SPEF)"
read_def $::env(POWER_DEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# Power of each window
# A window whose dump leaves more than 5% of the pins without activity, or
# whose report lacks a group, fails rather than take default activities.
proc window_power {name vcd} {
    puts "idle_power: $name window from $vcd"
    read_vcd -scope nador_l1d_power_window/tb/dut $vcd
    set pins 0
    set annotated 0
    foreach pin [get_pins -hierarchical *] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] in {vcd user}} { incr annotated }
    }
    set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
    puts [format "idle_power: %s window annotates %d of %d pins (%.1f%%)" $name $annotated $pins $share]
    if {$share < 95.0} { error "idle_power: the $name window annotates only [format %.1f $share]% of the pins" }

    set report [file rootname $vcd].power.rpt
    report_power -digits 6 > $report
    set powers {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set powers $group $total
            if {$group eq "Total"} {
                dict set powers internal $internal
                dict set powers switching $switching
                dict set powers leakage $leakage
            }
        }
    }
    close $handle
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![dict exists $powers $group]} { error "idle_power: no $group line in $report" }
    }
    dict set powers cells [expr {[dict get $powers Total] - [dict get $powers Macro]}]
    return $powers
}

# Check that a window has no requests
# The valid inputs must stay low throughout, so that a dump of the wrong
# window fails.
proc check_no_traffic {name} {
    foreach port {core_req0_valid core_req1_valid l2_fill_valid} {
        set pins [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]
        if {![llength $pins]} { error "idle_power: no input pin on the net of $port" }
        foreach pin $pins {
            lassign [get_property $pin activity] density duty
            if {$density > 0.0 || $duty > 0.0} {
                puts "idle_power: FAIL: $port is not held low in the $name window (high [format %.1f [expr {100.0 * $duty}]]% of the time, [format %.3g $density] transitions/s)"
                exit 1
            }
        }
    }
}

set full [window_power full $::env(POWER_FULL_VCD)]
set idle [window_power idle $::env(POWER_IDLE_VCD)]
check_no_traffic idle
set random [window_power idle_random $::env(POWER_RANDOM_VCD)]
check_no_traffic idle_random

# Report the groups in mW
proc mw {powers key} { format %.3f [expr {1e3 * [dict get $powers $key]}] }
foreach {name powers} [list full $full idle $idle idle_random $random] {
    puts [format "idle_power: %-11s sequential %s, combinational %s, clock %s, standard cells %s, RAMs %s, total %s mW" $name \
        [mw $powers Sequential] [mw $powers Combinational] [mw $powers Clock] [mw $powers cells] [mw $powers Macro] \
        [mw $powers Total]]
    puts [format "idle_power: %-11s internal %s, switching %s, leakage %s mW" $name \
        [mw $powers internal] [mw $powers switching] [mw $powers leakage]]
}

# Compare standard-cell power
set held_ratio [expr {100.0 * [dict get $idle cells] / [dict get $full cells]}]
set random_ratio [expr {100.0 * [dict get $random cells] / [dict get $full cells]}]
puts [format "idle_power: standard cells %s mW idle with held buses, %s mW at full load, %.1f%% (limit 15%%)" \
    [mw $idle cells] [mw $full cells] $held_ratio]
puts [format "idle_power: standard cells %s mW idle with random buses, %.1f%% of full load (%s)" \
    [mw $random cells] $random_ratio [expr {$judge_random ? "limit 15%" : "not judged"}]]

# Judge the held-bus window
set failed 0
if {$held_ratio > 15.0} {
    puts "idle_power: FAIL: idle is [format %.1f $held_ratio]% of full load, above 15%"
    set failed 1
} else {
    puts "idle_power: PASS: idle is [format %.1f $held_ratio]% of full load, within 15%"
}

# Judge the random-bus window
if {$judge_random} {
    if {$random_ratio > 15.0} {
        puts "idle_power: FAIL: idle with random buses is [format %.1f $random_ratio]% of full load, above 15%"
        set failed 1
    } else {
        puts "idle_power: PASS: idle with random buses is [format %.1f $random_ratio]% of full load, within 15%"
    }
}

if {$failed} { exit 1 }
puts "idle_power: PASS"
