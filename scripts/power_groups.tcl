# Standard-cell power by group

proc fail {message} {
    puts "power_groups: FAIL: $message"
    exit 1
}

# Check the inputs
foreach variable {POWER_DEF POWER_SPEF POWER_VCD POWER_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
}
foreach variable {POWER_DEF POWER_SPEF POWER_VCD} {
    if {![file readable $::env($variable)]} { fail "$variable: no file $::env($variable)" }
}
set window [expr {[info exists ::env(POWER_NAME)] ? $::env(POWER_NAME) : [file rootname [file tail $::env(POWER_VCD)]]}]
file mkdir $::env(POWER_OUT)
set prefix [file join $::env(POWER_OUT) $window]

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
puts "power_groups: $window: reading $::env(POWER_DEF) and $::env(POWER_SPEF)"
read_def $::env(POWER_DEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# Read the activity
puts "power_groups: $window: reading $::env(POWER_VCD)"
read_vcd -scope nador_l1d_power_window/tb/dut $::env(POWER_VCD)
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {vcd user}} { incr annotated }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power_groups: %s: the dump annotates %d of %d pins (%.1f%%)" $window $annotated $pins $share]
if {$share < 95.0} { fail "the dump annotates only [format %.1f $share]% of the pins" }

# Cell kinds
set block [ord::get_db_block]

proc master_name {inst} { [$inst getMaster] getName }
proc is_register {inst} { string match SDF* [master_name $inst] }
proc is_gate {inst} { string match ICG* [master_name $inst] }
proc is_macro {inst} { expr {[[$inst getMaster] getType] eq "BLOCK"} }
proc is_buffer {inst} { regexp {^(BUF|HB)} [master_name $inst] }
proc is_inverter {inst} { regexp {^(INV|CKINV)} [master_name $inst] }
proc unit_of {name} {
    set dot [string first . $name]
    expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc net_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# Name the random buses
proc bus_of {port} {
    if {[regexp {^core_req([01])_(addr|op|wdata|be|id)\[} $port -> index]} { return "core$index" }
    if {[regexp {^l2_fill_(data|chunk|id)\[} $port]} { return "l2" }
    return ""
}
set bus_nets {}
foreach bterm [$block getBTerms] {
    set bus [bus_of [$bterm getName]]
    if {$bus ne "" && [$bterm getNet] ne "NULL"} { dict lappend bus_nets $bus [$bterm getNet] }
}
foreach bus {core0 core1 l2} {
    if {![dict exists $bus_nets $bus]} { fail "no port of the $bus bus in the DEF" }
    puts "power_groups: $window: bus $bus has [llength [dict get $bus_nets $bus]] ports"
}

array set first_cell {}
dict for {bus nets} $bus_nets {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set first_cell([[$iterm getInst] getName]) $bus }
        }
    }
}

# Trace the clock network
# Buffers and inverters below the clock port belong to the tree, gates are
# kept apart, and the walk stops at register and RAM clock pins.
array set cell_group {}
set clock_gates {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[info exists cell_group($name)]} continue
        if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            set cell_group($name) gate
            lappend clock_gates $inst
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
            set cell_group($name) "clock tree buffers"
        } else {
            continue
        }
        set next [output_net $inst]
        if {$next ne ""} { lappend queue $next }
    }
}
puts "power_groups: $window: clock tree has [llength [array names cell_group]] cells, [llength $clock_gates] of them gates"

# Follow the fan-out of each bus to the first registers
# Hold buffers, port buffers and repair buffers are crossed like any other
# logic, so that the cone holds every cell that a gated bus would quieten.
array set cone {}
array set cone_end {}
set gate_enables {}
foreach bus {core0 core1 l2} {
    set queue [dict get $bus_nets $bus]
    array unset seen
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[info exists seen($name)]} continue
            set seen($name) 1
            if {[is_register $inst] || [is_macro $inst]} {
                lappend cone_end($name) $bus
                continue
            }
            if {[is_gate $inst]} {
                lappend gate_enables $name
                lappend cone_end($name) $bus
                continue
            }
            lappend cone($name) $bus
            set next [output_net $inst]
            if {$next ne ""} { lappend queue $next }
        }
    }
}
puts "power_groups: $window: port cone has [array size cone] logic cells and ends at [array size cone_end] registers"
if {[llength $gate_enables]} {
    puts "power_groups: $window: bus values reach the enable of [llength [lsort -unique $gate_enables]] clock gates"
}

# Find the cone cells ahead of the decode and bypass registers
proc mark_fan_in {names label} {
    global cone cone_role block
    set queue {}
    foreach name $names {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set name [$driver getName]
        if {![info exists cone($name)] || [info exists cone_role($name)]} continue
        set cone_role($name) $label
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
}
array set cone_role {}
set decode_registers {}
set bypass_registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_register $inst]} continue
    if {[regexp {^u_port[01]\.(entry|candidate)_kind} $name]} {
        lappend decode_registers $name
    } elseif {[regexp {^u_port[01]\.candidate_} $name]} {
        lappend bypass_registers $name
    }
}
mark_fan_in $decode_registers decode
mark_fan_in $bypass_registers bypass

# Trace each hold chain back to its driver
# Buffers inserted by repair and by the port buffering are crossed, so a
# chain behind a port buffer counts with its port.
proc hold_source {inst} {
    global block
    set ahead_of_port_buffer 1
    set net [input_net $inst]
    while {$net ne ""} {
        set port [net_port $net]
        if {$port ne ""} { return [list $port $ahead_of_port_buffer] }
        set driver [net_driver $net]
        if {$driver eq ""} { return [list none 0] }
        set name [$driver getName]
        if {[is_register $driver]} { return [list register 0] }
        if {![is_buffer $driver]} { return [list logic 0] }
        if {[string match input* $name]} { set ahead_of_port_buffer 0 }
        set net [input_net $driver]
    }
    return [list none 0]
}
proc chain_ends_at_scan {inst} {
    set net [output_net $inst]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
            if {![chain_ends_at_scan $load]} { return 0 }
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            return 0
        }
    }
    return 1
}
proc feeds_port_buffer {inst} {
    set net [output_net $inst]
    if {$net eq ""} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match input* [$load getName]]} { return 1 }
        if {[is_buffer $load] && [feeds_port_buffer $load]} { return 1 }
    }
    return 0
}
set bus_label {core0 "core request 0" core1 "core request 1" l2 "L2 fill"}
array set hold_count {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [info exists cell_group($name)]} continue
    lassign [hold_source $inst] source ahead
    set bus [bus_of $source]
    if {$bus ne ""} {
        if {!$ahead} {
            set place "behind port buffer"
        } elseif {[feeds_port_buffer $inst]} {
            set place "ahead of port buffer"
        } else {
            set place "at port without port buffer"
        }
        set cell_group($name) "hold buffers, [dict get $bus_label $bus] bus, $place"
    } elseif {[string match *_valid $source] || [string match *_ready $source]} {
        set cell_group($name) "hold buffers, valid and ready inputs"
    } elseif {$source in {rst_n scan_en} || [string match scan_in* $source]} {
        set cell_group($name) "hold buffers, reset and scan inputs"
    } elseif {$source in {register logic}} {
        set cell_group($name) [expr {[chain_ends_at_scan $inst] ? "hold buffers, scan links" : "hold buffers, register to register"}]
    } else {
        set cell_group($name) "hold buffers, other sources"
    }
    incr hold_count($cell_group($name))
}
foreach label [lsort [array names hold_count]] {
    puts [format "power_groups: %s: %5d %s" $window $hold_count($label) $label]
}

# Name the clock gates by the registers that they clock
proc gate_registers {gate} {
    set registers {}
    set queue [list [output_net $gate]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq ""} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] || [is_macro $inst]} {
                lappend registers [$inst getName]
            } elseif {[is_buffer $inst] || [is_inverter $inst]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $registers
}
foreach gate $clock_gates {
    set name [$gate getName]
    set registers [gate_registers $gate]
    set gate_unit($name) [expr {[llength $registers] ? [unit_of [lindex $registers 0]] : "top"}]
    if {[regexp {_gate\.u_cell$} $name]} {
        set cell_group($name) "unit clock gates"
    } elseif {[llength $registers] && [llength [lsearch -all -inline -not -regexp $registers {^u_port[01]\.entry_}]] == 0} {
        set cell_group($name) "request queue entry clock gates"
    } elseif {[llength $registers] && [llength [lsearch -all -inline -not -regexp $registers {^u_fill\.slot_}]] == 0} {
        set cell_group($name) "fill slot clock gates"
    } elseif {[llength $registers]} {
        set units [lsort -unique [lmap register $registers { unit_of $register }]]
        set cell_group($name) "leaf clock gates, [join $units {, }]"
    } else {
        set cell_group($name) "leaf clock gates, no registers"
    }
}

# Sort the remaining cells
# Logic outside the cone counts with the unit of the nearest register that it
# feeds, found by a walk back from every register's inputs.
proc input_nets {inst unit} {
    set items {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK clk} && [$iterm getNet] ne "NULL"} {
            lappend items [list [$iterm getNet] $unit]
        }
    }
    return $items
}
set logic_queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_group($name)]} continue
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} continue
    if {[is_macro $inst]} {
        set cell_group($name) RAMs
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
        set cell_group($name) "tie cells"
    } elseif {[string match input* $name]} {
        set bus [bus_of [lindex [hold_source $inst] 0]]
        set cell_group($name) [expr {$bus ne "" ? "port buffers, [dict get $bus_label $bus] bus" : "port buffers, other inputs"}]
    } elseif {[string match output* $name]} {
        set cell_group($name) "port buffers, outputs"
    } elseif {[is_register $inst]} {
        if {[regexp {^u_port([01])\.entry_} $name -> port]} {
            set cell_group($name) "request queue $port entry registers"
        } elseif {[string match u_fill.slot_* $name]} {
            set cell_group($name) "fill slot registers"
        } elseif {[info exists cone_end($name)]} {
            set cell_group($name) "registers at the cone's end, [unit_of $name]"
        } else {
            set cell_group($name) "registers, [unit_of $name]"
        }
        lappend logic_queue {*}[input_nets $inst [unit_of $name]]
    } elseif {[info exists cone($name)]} {
        set buses [lsort -unique $cone($name)]
        lassign [hold_source $inst] source ahead
        if {[is_buffer $inst] && [bus_of $source] ne "" && $ahead && [feeds_port_buffer $inst]} {
            set cell_group($name) "repair buffers, [dict get $bus_label [bus_of $source]] bus, ahead of port buffer"
        } elseif {[info exists cone_role($name)]} {
            set cell_group($name) [expr {$cone_role($name) eq "decode" ? "cone logic, operation decode" : "cone logic, candidate bypass"}]
        } elseif {$buses eq "l2"} {
            set cell_group($name) "cone logic, fill path"
        } elseif {"l2" ni $buses} {
            set cell_group($name) "cone logic, request entry path"
        } else {
            set cell_group($name) "cone logic, shared"
        }
    }
}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} { lappend logic_queue {*}[input_nets $inst [unit_of [$inst getName]]] }
}
foreach gate $clock_gates {
    lappend logic_queue {*}[input_nets $gate $gate_unit([$gate getName])]
}
while {[llength $logic_queue]} {
    set queue $logic_queue
    set logic_queue {}
    foreach item $queue {
        lassign $item net unit
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set name [$driver getName]
        if {[info exists cell_group($name)]} continue
        set cell_group($name) "logic, $unit"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend logic_queue [list [$iterm getNet] $unit] }
        }
    }
}
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![info exists cell_group($name)]} { set cell_group($name) "logic, outputs only" }
    incr cells
}
puts "power_groups: $window: $cells cells in [llength [lsort -unique [lmap {name label} [array get cell_group] { set label }]]] groups"

# Report the design's power
set design_report $prefix.design.rpt
report_power -digits 6 > $design_report
set design {}
set handle [open $design_report]
foreach line [split [read $handle] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> row internal switching leakage total]} {
        dict set design $row [list $internal $switching $leakage $total]
    }
}
close $handle
foreach row {Sequential Combinational Clock Macro Total} {
    if {![dict exists $design $row]} { fail "no $row line in $design_report" }
}
set cell_total [expr {[lindex [dict get $design Total] 3] - [lindex [dict get $design Macro] 3]}]
puts [format "power_groups: %s: standard cells %.3f mW, RAMs %.3f mW" $window \
    [expr {1e3 * $cell_total}] [expr {1e3 * [lindex [dict get $design Macro] 3]}]]

# Report the power of each cell
set instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lappend instances [string map {\\ ""} [$inst getName]]
}
set instance_report $prefix.instances.rpt
puts "power_groups: $window: power of [llength $instances] cells to $instance_report"
report_power -instances [get_cells $instances] -digits 6 > $instance_report

# Sum the cells by group
# Every line is either a header or four figures and a cell name, so an
# unexpected line stops the run rather than drop a cell.
set number {[-+]?(?:[0-9]*\.)?[0-9]+(?:[eE][-+]?[0-9]+)?}
array set sums {}
array set counts {}
array set db_name {}
foreach {name label} [array get cell_group] { set db_name([string map {\\ ""} $name]) $name }
set handle [open $instance_report]
set parsed 0
set line_number 0
set cone_registers 0.0
set first_cells 0.0
foreach line [split [read $handle] \n] {
    incr line_number
    if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\\s*\$" $line -> internal switching leakage total name]} {
        set name [string map {\\ ""} $name]
        if {![info exists db_name($name)]} { fail "$instance_report line $line_number: unknown cell $name" }
        set label $cell_group($db_name($name))
        if {![info exists sums($label)]} {
            set sums($label) {0.0 0.0 0.0 0.0}
            set counts($label) 0
        }
        set sums($label) [lmap sum $sums($label) value [list $internal $switching $leakage $total] { expr {$sum + $value} }]
        incr counts($label)
        incr parsed
        if {[info exists cone_end($db_name($name))]} { set cone_registers [expr {$cone_registers + $total}] }
        if {[info exists first_cell($db_name($name))]} { set first_cells [expr {$first_cells + $total}] }
    } elseif {[regexp {^\s*$} $line] || [regexp {^[\s-]+$} $line] || [regexp {^\s*(Internal|Power)\s+(Switching|Power)\s+(Leakage|Power)\s+(Total|Power)} $line]} {
        continue
    } else {
        fail "$instance_report line $line_number cannot be parsed: $line"
    }
}
close $handle
if {$parsed != [llength $instances]} { fail "$instance_report holds $parsed cells, expected [llength $instances]" }

# Report the groups in mW
# The rest is the standard-cell total less the groups, and must be near zero.
set cell_sum 0.0
set table $prefix.groups.txt
set out [open $table w]
set header [format "%-58s %6s %9s %9s %9s %9s" group cells internal switching leakage total]
puts $out $header
puts "power_groups: $window: $header"
foreach label [lsort -command {apply {{a b} {
        global sums
        expr {[lindex $sums($b) 3] < [lindex $sums($a) 3] ? -1 : 1}
    }}} [array names sums]] {
    lassign $sums($label) internal switching leakage total
    if {$label ne "RAMs"} { set cell_sum [expr {$cell_sum + $total}] }
    set row [format "%-58s %6d %9.4f %9.4f %9.4f %9.4f" $label $counts($label) \
        [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
    puts $out $row
    puts "power_groups: $window: $row"
}
set rest [expr {$cell_total - $cell_sum}]
set row [format "standard cells %.4f mW, sum of groups %.4f mW, rest %.4f mW" \
    [expr {1e3 * $cell_total}] [expr {1e3 * $cell_sum}] [expr {1e3 * $rest}]]
puts $out $row
puts "power_groups: $window: $row"

# Split the port cone
# Gating each bus with its valid right after its port buffer leaves the port
# buffers and the buffers ahead of them switching, and quietens the rest.
# Gating right after the first cell of each pin leaves only the first cells.
set parts [dict create \
    "stays: port buffers" 0.0 \
    "stays: hold and repair buffers ahead of port buffers" 0.0 \
    "quietened: hold buffers behind port buffers" 0.0 \
    "quietened: cone logic" 0.0 \
    "quietened: registers reached by the buses" $cone_registers \
    "first cells that the bus pins drive" $first_cells]
foreach label [array names sums] {
    set total [lindex $sums($label) 3]
    if {[regexp {^port buffers, (core request|L2 fill)} $label]} {
        dict set parts "stays: port buffers" [expr {[dict get $parts "stays: port buffers"] + $total}]
    } elseif {[regexp {^(hold|repair) buffers, .* bus, (ahead of|at) port} $label]} {
        dict set parts "stays: hold and repair buffers ahead of port buffers" [expr {[dict get $parts "stays: hold and repair buffers ahead of port buffers"] + $total}]
    } elseif {[regexp {^hold buffers, .* bus, behind port buffer} $label]} {
        dict set parts "quietened: hold buffers behind port buffers" [expr {[dict get $parts "quietened: hold buffers behind port buffers"] + $total}]
    } elseif {[string match "cone logic, *" $label]} {
        dict set parts "quietened: cone logic" [expr {[dict get $parts "quietened: cone logic"] + $total}]
    }
}
dict for {part total} $parts {
    set row [format "cone %-55s %9.4f mW" $part [expr {1e3 * $total}]]
    puts $out $row
    puts "power_groups: $window: $row"
}
close $out

if {abs($rest) > 0.001 * $cell_total} { fail "the groups miss [format %.4f [expr {1e3 * $rest}]] mW of the standard cells" }
puts "power_groups: $window: PASS, groups in $table"
