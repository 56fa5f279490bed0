# Clock tree stage

source flow/corners.tcl
set_thread_count 6

set_dont_use $dont_use_cells
read_db $build_dir/place/nador_l1d.odb
set ::env(NADOR_SDC_MODE) layout
read_sdc constraints/nador_l1d.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is far above the resistance of M5, where
# the tree is expected to run.
set_wire_rc -clock -layer M5

# Take the RAM clock pins off the tree
# They are hung on the register tree once it is built (see below), so the
# tree builder does not balance them against the flops.
set ram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set gate ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set gate [$other getInst] }
        }
        lappend ram_clocks [list $iterm $gate]
        $iterm disconnect
    }
}
puts "cts: took [llength $ram_clocks] RAM clock pins off the tree"

# Build the tree
# Gates are kept as the netlist has them: unit gates on clk, leaf gates
# below them.
clock_tree_synthesis -no_gate_clones -max_skew 30 -sink_clustering_size 24 \
    -sink_clustering_max_diameter 50
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the RAMs on their unit gates
# The RAM clock pins of each gate get a small tree of their own: a strong
# buffer beside the gate, then buffers that halve the pin set down to two
# pins. Joining them to nets of the built tree instead loaded its long wires
# and delayed the gate's flops by 70 ps at the fast corner. The RAM trees
# use strong SLVT buffers (BUFx16f, then BUFx12f) to reach the rows' far
# banks early enough; BUFx24 and BUFx16f loaded the gate more and came later.
proc arrival_ps {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc add_clock_buffer {master location input_net} {
    global block
    set name ram_clock_buffer_[incr ::ram_clock_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc split_pins {iterms} {
    set xs [lmap iterm $iterms { [$iterm getBBox] xCenter }]
    set ys [lmap iterm $iterms { [$iterm getBBox] yCenter }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap iterm $iterms { list [lindex [center [list $iterm]] $index] $iterm }]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 $half-1] [lrange $sorted $half end]
}

# Add a leaf buffer on the free site nearest its pins, and hold it there
# The bank clock pins sit at the far edge of the north row, at the top of the
# pair channels, which are full by now. Left to the legalizer, the leaf
# buffers went 42 um down to the row's inner edge, and the wire back up to
# 50 fF of pins took 68 ps at the slow corner. A FIRM buffer stays, and the
# next legalization moves the cells around it.
proc add_leaf_buffer {iterms net} {
    global block
    set buffer [add_clock_buffer BUFx12f_ASAP7_75t_SL [center $iterms] $net]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    lassign [$buffer getLocation] x y

    # Collect fixed cells and blockages nearby
    set taken {}
    foreach inst [$block getInsts] {
        if {$inst eq $buffer || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
        lappend taken [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        lappend taken [$blockage getBBox]
    }

    # Take the nearest free site within 20 um
    set best ""
    set best_distance 1e12
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dy [expr {abs([$box yMin] - $y)}]
        if {$dy > 20000 || [$box xMax] < $x - 20000 || [$box xMin] > $x + 20000} continue
        set site [[$row getSite] getWidth]
        set first [expr {[$box xMin] + max(0, min($x - [$box xMin], [$box dx] - $width)) / $site * $site}]
        for {set step 0} {$step < 400} {incr step} {
            foreach candidate [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
                set distance [expr {abs($candidate - $x) + $dy}]
                if {$distance >= $best_distance} continue
                set free 1
                foreach area $taken {
                    if {$candidate < [$area xMax] && $candidate + $width > [$area xMin] &&
                        [$box yMin] < [$area yMax] && [$box yMin] + $height > [$area yMin]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best_distance $distance
                    set best [list $candidate [$box yMin] [$row getOrient]]
                }
            }
        }
    }
    if {$best eq ""} { error "cts: no free site beside [$buffer getName]" }
    lassign $best bx by orient
    $buffer setLocation $bx $by
    $buffer setOrient $orient
    $buffer setPlacementStatus FIRM
    lappend ::ram_leaf_buffers $buffer
    puts [format "cts: %s at %.2f %.2f, %.1f um from its pins" [$buffer getName] [expr {$bx / 1000.0}] \
        [expr {$by / 1000.0}] [expr {$best_distance / 1000.0}]]
    return $buffer
}

# Branch buffers stay at the root's height, in the band beside the row, and
# only the leaves go out to the pins.
proc build_ram_tree {iterms net root_y} {
    if {[llength $iterms] <= 2} {
        foreach iterm $iterms { $iterm connect $net }
        return
    }
    foreach part [split_pins $iterms] {
        if {[llength $part] <= 2} {
            set buffer [add_leaf_buffer $part $net]
        } else {
            set buffer [add_clock_buffer BUFx12f_ASAP7_75t_SL [list [lindex [center $part] 0] $root_y] $net]
        }
        build_ram_tree $part [[$buffer findITerm Y] getNet] $root_y
    }
}

proc tree_drivers {gate} {
    set found [list [$gate findITerm GCLK]]
    set drivers {}
    while {[llength $found]} {
        set found [lassign $found driver]
        lappend drivers $driver
        foreach load [[$driver getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[string match ram_clock* [$inst getName]]} continue
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend found [$inst getFirstOutput]
        }
    }
    return $drivers
}

set ram_clock_buffers 0
set ram_leaf_buffers {}
set gate_pins {}
foreach entry $ram_clocks {
    lassign $entry iterm gate
    dict lappend gate_pins $gate $iterm
}
set roots {}
dict for {gate iterms} $gate_pins {
    set root [add_clock_buffer BUFx16f_ASAP7_75t_SL [$gate getLocation] [[$gate findITerm GCLK] getNet]]
    set root_net [[$root findITerm Y] getNet]

    # Give a lone RAM a leaf buffer beside its pins too
    if {[llength $iterms] <= 2} {
        set leaf [add_leaf_buffer $iterms $root_net]
        set root_net [[$leaf findITerm Y] getNet]
    }
    build_ram_tree $iterms $root_net [lindex [$gate getLocation] 1]
    dict set roots $gate $root
}
estimate_parasitics -placement

# Find each RAM's launch arrival
# This is the mean clock arrival of the flops that drive its inputs.
set rams {}
foreach entry $ram_clocks {
    set iterm [lindex $entry 0]
    set ram [[$iterm getInst] getName]
    set inputs [get_pins -of_objects [get_cells $ram] -filter "direction == input"]
    set launch_times {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $pin is_register_clock]} continue
        if {[get_property [get_property $pin instance] is_macro]} continue
        lappend launch_times [get_property $pin arrival_max_rise]
    }
    lappend rams [list $iterm [expr {[tcl::mathop::+ {*}$launch_times] / [llength $launch_times]}]]
}

# Move each root to the tap that gives the 50 ps lead
# Taps are the gate and the buffers of its tree within 25 um of it, so the
# root's input wire stays short.
set lead_ps 50.0
dict for {gate root} $roots {
    set input [$root findITerm A]
    set gate_time [arrival_ps [iterm_name [$gate findITerm GCLK]]]
    set misses {}
    foreach ram $rams {
        lassign $ram iterm mean
        if {[lsearch -exact [dict get $gate_pins $gate] $iterm] < 0} continue
        lappend misses [expr {[arrival_ps [iterm_name $iterm]] - ($mean - $lead_ps)}]
    }
    set wanted [expr {$gate_time - [tcl::mathop::+ {*}$misses] / [llength $misses]}]
    set best [$gate findITerm GCLK]
    set best_miss [expr {abs($gate_time - $wanted)}]
    foreach driver [tree_drivers $gate] {
        set location [[$driver getInst] getLocation]
        set gate_location [$gate getLocation]
        set distance [expr {(abs([lindex $location 0] - [lindex $gate_location 0]) + abs([lindex $location 1] - [lindex $gate_location 1])) / 1000.0}]
        if {$distance > 25.0} continue
        set miss [expr {abs([arrival_ps [iterm_name $driver]] - $wanted)}]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best $driver
        }
    }
    $input disconnect
    $input connect [$best getNet]
    $root setLocation {*}[[$best getInst] getLocation]
    puts [format "cts: %s taps %s at %.1f ps for %.1f ps wanted, gate at %.1f ps" [$gate getName] \
        [iterm_name $best] [arrival_ps [iterm_name $best]] $wanted $gate_time]
}
estimate_parasitics -placement

file mkdir $build_dir/cts
set report [open $build_dir/cts/ram_clocks.rpt w]
puts $report [format "%-34s %-4s %9s %9s %9s" RAM pin launch_ps ram_ps lead_ps]
foreach ram $rams {
    lassign $ram iterm mean
    set time [arrival_ps [iterm_name $iterm]]
    puts $report [format "%-34s %-4s %9.1f %9.1f %9.1f" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $mean $time [expr {$mean - $time}]]
}
close $report

# Time ports against the built tree
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc

# Report the tree before repair
report_clock_skew -scenes slow > $build_dir/cts/skew_before_repair.rpt
report_clock_skew -scenes fast >> $build_dir/cts/skew_before_repair.rpt
report_wns > $build_dir/cts/summary_before_repair.rpt
report_tns >> $build_dir/cts/summary_before_repair.rpt
report_worst_slack -min >> $build_dir/cts/summary_before_repair.rpt

# Repair setup
# Hold is left to the routing stage, whose global-route parasitics give
# clock arrivals near the extracted ones. Placement estimates put some
# leaves 50 ps early or late, and hold buffers added here on that basis
# were often not needed.
repair_timing -setup -skip_pin_swap
detailed_placement

# Release the RAM leaf buffers
# DPL refuses fixed cells under the channels' partial blockages, so they
# become movable again once the cells around them have made room.
foreach buffer $ram_leaf_buffers { $buffer setPlacementStatus PLACED }
detailed_placement
check_placement
global_connect

# Report the clock tree and timing in the functional mode
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
    report_clock_skew -scenes $corner > $build_dir/cts/skew_$corner.rpt
    report_clock_latency -scenes $corner > $build_dir/cts/latency_$corner.rpt
    report_clock_skew -hold -scenes $corner >> $build_dir/cts/skew_$corner.rpt
}
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/cts/timing_end.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $build_dir/cts/timing_paths.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast > $build_dir/cts/timing_hold.rpt
report_wns > $build_dir/cts/summary.rpt
report_tns >> $build_dir/cts/summary.rpt
report_worst_slack -min >> $build_dir/cts/summary.rpt
report_design_area >> $build_dir/cts/summary.rpt
report_cell_usage > $build_dir/cts/cells.rpt

write_db $build_dir/cts/nador_l1d.odb
write_def $build_dir/cts/nador_l1d.def
