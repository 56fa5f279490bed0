# Scan chain order by clock arrival

# The chains were stitched by location before the tree existed, so most links
# joined flops under different clock gates, up to 55 ps apart at the slow
# corner, and two thirds of the hold buffers sat on scan links. Each chain
# keeps its flops and ports, and is now stitched again so that a link never
# goes to a flop clocked much later than the one that drives it. Flops under
# one leaf net stay together, leaf nets are taken from the latest to the
# earliest in steps of bin_ps, and within a step the nearest leaf comes next.
set block [ord::get_db_block]
set bin_ps 10.0

# Repair may have put buffers or inverter pairs into the links.
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {([string match BUF* $master] || [string match INV* $master]) && [$inst findITerm A] ne "NULL"}
}

# Return the SI pins that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[is_buffer $inst]} {
            lappend found {*}[scan_loads [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}

proc reaches {net target} {
    if {$net eq $target} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [reaches [[$inst getFirstOutput] getNet] $target]} { return 1 }
    }
    return 0
}

proc output_buffer {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "scan_order.tcl: $port has no driver"
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Trace each chain from its scan input
set chains {}
set traced 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [scan_loads $port_net]
    if {[llength $loads] != 1} { error "scan_order.tcl: scan_in\[$chain\] reaches [llength $loads] scan pins" }
    set first [lindex $loads 0]
    set in_net [$first getNet]
    set out_input [[output_buffer "scan_out\[$chain\]"] findITerm A]
    set flops [list [$first getInst]]
    while 1 {
        set q_net [[[lindex $flops end] findITerm QN] getNet]
        set loads [scan_loads $q_net]
        if {[llength $loads] == 0} break
        if {[llength $loads] != 1} { error "scan_order.tcl: [[lindex $flops end] getName] feeds [llength $loads] scan pins" }
        lappend flops [[lindex $loads 0] getInst]
    }
    if {![reaches $q_net [$out_input getNet]]} {
        error "scan_order.tcl: chain $chain does not end at scan_out\[$chain\]"
    }
    dict set chains $chain [list $in_net $out_input $flops]
    incr traced [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$traced != $scan_flops} { error "scan_order.tcl: traced $traced of $scan_flops scan flops" }
puts "scan_order.tcl: traced 16 chains, $traced flops"

# Count links to a later flop before the change
proc late_links {flops} {
    set count 0
    set previous ""
    foreach inst $flops {
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$previous ne "" && $arrival > $previous + $::bin_ps} { incr count }
        set previous $arrival
    }
    return $count
}

set before 0
set after 0
set removed 0
dict for {chain entry} $chains {
    lassign $entry in_net out_input flops
    incr before [late_links $flops]

    # Group the flops by leaf net
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
        set arrivals [lmap inst $members { get_property [get_pins [$inst getName]/CLK] arrival_max_rise }]
        lappend groups [list [tcl::mathfunc::max {*}$arrivals] $members]
    }

    # Take the leaves in arrival steps, the nearest first within a step
    set order {}
    set position [lindex $flops 0]
    set groups [lsort -real -decreasing -index 0 $groups]
    while {[llength $groups]} {
        set top [lindex $groups 0 0]
        set step {}
        set rest {}
        foreach group $groups {
            if {[lindex $group 0] >= $top - $bin_ps} { lappend step $group } else { lappend rest $group }
        }
        set groups $rest
        while {[llength $step]} {
            set best 0
            set best_distance ""
            set index 0
            foreach group $step {
                foreach inst [lindex $group 1] {
                    set d [distance $position $inst]
                    if {$best_distance eq "" || $d < $best_distance} {
                        set best_distance $d
                        set best $index
                    }
                }
                incr index
            }
            set members [lindex $step $best 1]
            set step [lreplace $step $best $best]

            # Walk the leaf's flops by nearest neighbour
            while {[llength $members]} {
                set nearest 0
                set nearest_distance ""
                set index 0
                foreach inst $members {
                    set d [distance $position $inst]
                    if {$nearest_distance eq "" || $d < $nearest_distance} {
                        set nearest_distance $d
                        set nearest $index
                    }
                    incr index
                }
                set position [lindex $members $nearest]
                lappend order $position
                set members [lreplace $members $nearest $nearest]
            }
        }
    }
    incr after [late_links $order]

    # Stitch the chain again
    set old_nets {}
    foreach inst $order {
        set pin [$inst findITerm SI]
        lappend old_nets [$pin getNet]
        $pin disconnect
    }
    set old_output [$out_input getNet]
    $out_input disconnect
    set net $in_net
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $out_input connect $net

    # Remove the buffers left without loads
    set todo [lmap old [concat $old_nets [list $old_output]] { $old getName }]
    while {[llength $todo]} {
        set todo [lassign $todo name]
        set old [$block findNet $name]
        if {$old eq "NULL" || [llength [$old getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads || $driver eq "" || ![is_buffer $driver]} continue
        lappend todo [[[$driver findITerm A] getNet] getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        incr removed
    }
}
puts "scan_order.tcl: links to a flop clocked over $bin_ps ps later: $before before, $after after; $removed buffers removed"
