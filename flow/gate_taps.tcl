# Leaf gate taps

# The tree builder balances each gate's output tree on its own and treats
# the leaf gates as plain sinks of the tree above, so the flops behind a leaf
# gate can come a gate and a subtree later than the rest. Each leaf gate whose
# flops come more than min_excess_ps after the mean of all flops is moved up
# to the buffer of its own branch that brings them nearest the mean, within
# max_tap_um of the gate and at most max_overshoot_ps early. One buffer level
# is 25 to 45 ps at the slow corner, so a smaller overshoot left most gates
# where they were. Gates never move above the gate that drives their
# branch, so the gating is unchanged.
#
# The input registers aim input_lead_ps before the mean. Their hold paths
# start at the mean flop's early arrival with no delay outside, and end at
# the register's late arrival with no common clock path to credit, so at the
# mean they needed three to five hold buffers per input. Their setup paths
# have the whole cycle less the port budget. A level's settings may aim them
# earlier.
set block [ord::get_db_block]
set min_excess_ps 10.0
if {![info exists input_lead_ps]} {
    set input_lead_ps 25.0
}
set max_tap_um 60.0
set max_overshoot_ps 15.0
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {iterm} {
    get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Collect the flops below a gate, through clock buffers only
proc gate_flops {gate} {
    set flops {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend flops $iterm
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $flops
}

# Find the mean arrival of all flops
set arrivals {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend arrivals [pin_arrival [$inst findITerm CLK]]
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "gate_taps.tcl: %d flops, mean clock arrival %.1f ps" [llength $arrivals] $mean]

# Find the input registers
# They are the flops within three cells of a core or L2 input.
set inputs [get_ports {core_req* l2_*} -filter "direction == input"]
set input_flops {}
foreach pin [get_fanout -from $inputs -endpoints_only -levels 3] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} { dict set input_flops [get_full_name $cell] 1 }
}
puts "gate_taps.tcl: [dict size $input_flops] input registers"

# Rank the leaf gates by their flops' lateness
set gates {}
set input_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set flops [gate_flops $inst]
    if {![llength $flops]} continue
    set late [expr {[tcl::mathop::+ {*}[lmap iterm $flops { pin_arrival $iterm }]] / [llength $flops]}]
    set target $mean
    foreach iterm $flops {
        if {[dict exists $input_flops [get_full_name [get_cells -of_objects [get_pins [pin_name $iterm]]]]]} {
            set target [expr {$mean - $input_lead_ps}]
            incr input_gates
            break
        }
    }
    if {$late - $target < $min_excess_ps} continue
    lappend gates [list [expr {$late - $target}] $inst]
}
puts "gate_taps.tcl: $input_gates leaf gates clock input registers"
set gates [lsort -real -decreasing -index 0 $gates]

# Move each gate up its branch
set moved 0
set removed 0
set gained 0.0
foreach entry $gates {
    lassign $entry excess gate
    set clock_pin [$gate findITerm CLK]
    set here [pin_arrival $clock_pin]
    lassign [$gate getLocation] gate_x gate_y

    # Walk up through the clock buffers above the gate
    set best ""
    set best_miss $excess
    set net [$clock_pin getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
        set upper [net_driver $net]
        if {$upper eq "" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} break
        lassign [[$upper getInst] getLocation] x y
        if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) > $max_tap_um} continue
        set earlier [expr {$here - [pin_arrival $upper]}]
        set miss [expr {abs($excess - $earlier)}]
        if {$miss < $best_miss && $excess - $earlier > -$max_overshoot_ps} {
            set best_miss $miss
            set best [list $net $earlier]
        }
    }
    if {$best eq ""} continue

    # Tap the gate there
    lassign $best tap earlier
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $tap
    incr moved
    set gained [expr {$gained + $earlier}]

    # Remove clock buffers left without loads
    while {[llength [$old getITerms]] == 1} {
        set driver [net_driver $old]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set above [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
        incr removed
        set old $above
    }
}
puts [format "gate_taps.tcl: %d gates more than %.0f ps late, %d moved up by %.1f ps on average, %d buffers removed" \
    [llength $gates] $min_excess_ps $moved [expr {$moved ? $gained / $moved : 0.0}] $removed]
