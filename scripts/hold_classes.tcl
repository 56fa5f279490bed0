# Hold buffers by class

set corner $::env(HOLD_CORNER)
set design $::env(HOLD_DESIGN)
source flow/one_corner.tcl
read_db $design.odb
set ::env(NADOR_SDC_MODE) layout
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
if {[file exists $design.spef]} {
    read_spef $design.spef
    set parasitics "extracted"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set block [ord::get_db_block]
puts "hold_classes: $design at the $corner corner, parasitics $parasitics, scan_en free"

# Follow a hold buffer chain to its loads
proc chain_loads {inst} {
    set loads {}
    set net [[$inst getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
            lappend loads {*}[chain_loads $load]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend loads $bterm }
    return $loads
}

proc first_hold {inst} {
    while 1 {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match hold* [$driver getName]]} { return $inst }
        set inst $driver
    }
}

proc clock_arrival {cell} {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {$pin eq ""} { return "" }
    return [get_property [lindex $pin 0] arrival_min_rise]
}

# Sort each chain by its worst hold path
# A chain is the hold buffers between one driver and its loads; each
# buffer counts once, in the class of the chain's worst endpoint.
set mean_arrival ""
set classes {}
set seen {}
set chains 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set head [first_hold $inst]
    if {[dict exists $seen [$head getName]]} continue
    dict set seen [$head getName] 1
    incr chains

    # Count the buffers of the chain
    set members [list $head]
    set todo [list $head]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach iterm [[[$current getFirstOutput] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match hold* [$load getName]]} {
                lappend members $load
                lappend todo $load
            }
        }
    }

    # Find the worst hold path to the chain's loads
    set endpoints {}
    foreach load [chain_loads $head] {
        if {[string match "*dbBTerm*" $load]} {
            lappend endpoints [get_ports [$load getName]]
        } else {
            lappend endpoints [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
    }
    set path [find_timing_paths -path_delay min -through [get_pins [$head getName]/A] -group_path_count 1]
    if {$path eq ""} {
        set class "untimed"
        set launch ""
        set capture ""
        set slack ""
    } else {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        set start_name [get_full_name $start]
        set end_name [get_full_name $end]
        set end_cell [expr {[string first / $end_name] < 0 ? "" : [get_cells -of_objects $end]}]
        set start_cell [expr {[string first / $start_name] < 0 ? "" : [get_cells -of_objects $start]}]
        if {$end_cell ne "" && [string match fake* [get_property $end_cell ref_name]]} {
            set class "RAM inputs"
        } elseif {$start_cell ne "" && [string match fake* [get_property $start_cell ref_name]]} {
            set class "RAM outputs"
        } elseif {[string match core_* $start_name]} {
            set class "core inputs"
        } elseif {[string match l2_* $start_name]} {
            set class "L2 inputs"
        } elseif {$start_cell eq ""} {
            set class "reset and scan inputs"
        } elseif {[string match */SI $end_name]} {
            set leaves [lmap pin [list $start $end] {
                [[[[sta::sta_to_db_pin $pin] getInst] findITerm CLK] getNet] getName
            }]
            set class [expr {[lindex $leaves 0] eq [lindex $leaves 1] ? "scan links, one leaf" : "scan links, two leaves"}]
        } elseif {$end_cell eq ""} {
            set class "outputs"
        } else {
            set class "flop to flop"
        }

        # Take clock arrivals at launch and capture
        set launch ""
        set capture ""
        if {$start_cell ne ""} {
            set launch [clock_arrival $start_cell]
        }
        if {$end_cell ne ""} {
            set capture [clock_arrival $end_cell]
        }
    }
    dict lappend classes $class [list [llength $members] $launch $capture $slack]
}

# Report each class
# Input ports launch from the flop nearest the mean clock arrival.
puts [format "hold_classes: mean flop clock arrival %.1f ps, the inputs' launch" [mean_clock_arrival clk]]
proc mean {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} { return "-" }
    format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set total 0
puts [format "hold_classes: %-22s %7s %7s %10s %10s %10s" class chains buffers launch_ps capture_ps slack_ps]
foreach class [lsort [dict keys $classes]] {
    set rows [dict get $classes $class]
    set buffers [tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]]
    incr total $buffers
    puts [format "hold_classes: %-22s %7d %7d %10s %10s %10s" $class [llength $rows] $buffers \
        [mean [lmap row $rows { lindex $row 1 }]] [mean [lmap row $rows { lindex $row 2 }]] \
        [mean [lmap row $rows { lindex $row 3 }]]]
}
puts "hold_classes: $total hold buffers in $chains chains"
