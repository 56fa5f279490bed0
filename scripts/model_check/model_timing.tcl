# Port timing of the block's timing model

set corner $::env(MODEL_CHECK_CORNER)
set model $::env(MODEL_CHECK_MODEL)
set work $::env(MODEL_CHECK_WORK)
source flow/one_corner.tcl
read_liberty $model
puts "model_timing: $model at the $corner corner, mode func"

# Write a top whose only cell is the block
set cell [sta::find_liberty_cell nador_l1d]
if {$cell eq "NULL"} { error "model_timing: no cell nador_l1d in $model" }
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set range ""
    if {[$port is_bus]} {
        set indices {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> index
            lappend indices $index
        }
        $members finish
        set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend names [$port name]
    lappend declarations "  [sta::liberty_port_direction $port] $range[$port name];"
    lappend connections ".[$port name]([$port name])"
}
$ports finish
set top $work/nador_l1d_top.v
set file [open $top w]
puts $file "module nador_l1d_top ([join $names {, }]);\n[join $declarations \n]"
puts $file "  nador_l1d u_block ([join $connections {, }]);\nendmodule"
close $file
read_verilog $top
link_design nador_l1d_top

# Move the port budgets to the block's clock pin
# The block's budgets count from the clock arrival at a register near the
# mean (at_mean_arrival). On this top at_mean_arrival finds no clock tree
# and counts from the clock edge, while the model's arcs count from its clock
# pin and carry the block's insertion delay. Each budget is therefore moved
# by the reference register's arrival in the routed block: the late arrival
# for -max and the early one for -min, as the block's own timing takes them.
set arrival [dict create max $::env(MODEL_CHECK_LATE) min $::env(MODEL_CHECK_EARLY)]
proc moved_delay {command sign args} {
    set side ""
    set delay ""
    set words {}
    set skip 0
    foreach word $args {
        if {$skip} {
            set skip 0
        } elseif {$word in {-clock}} {
            set skip 1
        } elseif {$word in {-max -min}} {
            set side [string range $word 1 end]
        } elseif {$word eq "-reference_pin" || ([string index $word 0] eq "-" && ![string is double -strict $word])} {
            if {$word ni {-add_delay -rise -fall -clock_fall}} { error "model_timing: $command option $word not handled" }
        } elseif {$delay eq ""} {
            if {![string is double -strict $word]} { error "model_timing: $command delay '$word' is no number" }
            set delay $word
            continue
        }
        lappend words $word
    }
    if {$side eq "" || $delay eq ""} { error "model_timing: $command needs -max or -min and a delay: $args" }
    set moved [expr {$delay + $sign * [dict get $::arrival $side]}]
    ::sta::$command {*}[lrange $words 0 end-1] $moved [lindex $words end]
}
rename ::set_input_delay {}
rename ::set_output_delay {}
interp alias {} ::set_input_delay {} moved_delay set_input_delay 1
interp alias {} ::set_output_delay {} moved_delay set_output_delay -1

# Read the block's constraints on the top
# The SDC's derates stay: they change the model's delay arcs as they change
# the block's cells, and leave its setup and hold arcs alone.
set ::env(NADOR_SDC_MODE) func
read_sdc constraints/nador_l1d.sdc
set_propagated_clock [all_clocks]
write_sdc $work/nador_l1d_top.sdc
puts "model_timing: constraints read, budgets moved by [dict get $arrival max] (max) and [dict get $arrival min] (min)"

# Report the clock latency that the model gives
# It is the top's clock arrival at the block pin plus the model's insertion
# delay, over every register and RAM clock pin of the block.
with_output_to_variable latency { report_clock_latency -include_internal_latency -digits 3 }
if {![regexp {rise -> rise.*?internal clock latency\n-+\n\s*(\S+)\s+(\S+) latency\n} $latency -> early late]} {
    error "model_timing: no internal clock latency in the model\n$latency"
}
puts "model_timing: clock latency early $early late $late"

# Report the worst slack through each port, with its SDC group
# The clock port and ports held constant by case analysis are left out, and
# a port that reaches no timing check has no slack.
foreach {group ports} [list core_requests $core_inputs core_responses $core_outputs l2_inputs $l2_inputs \
        l2_outputs $l2_outputs reset_scan [concat $test_inputs $test_outputs]] {
    foreach port $ports { set member([get_full_name $port]) $group }
}
proc port_slack {port side} {
    set path [sta::vertex_worst_slack_path [lindex [[sta::get_port_pin $port] vertices] 0] $side]
    if {$path eq "NULL"} { return none }
    format %.3f [sta::time_sta_ui [$path slack]]
}
sta::find_requireds
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set name [get_full_name $port]
    set group [expr {[info exists member($name)] ? $member($name) : "none"}]
    puts "model_timing: port $name [get_property $port direction] $group setup [port_slack $port max] hold [port_slack $port min]"
}
puts "model_timing: done"
