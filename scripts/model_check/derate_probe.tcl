# Hold margins of the routed block as the model writer takes them
# The writer times each input from an arrival at the ideal clock edge, with
# an ideal slew, no clock uncertainty and the port drivers left out, and its
# hold arc is the capture clock latency plus the hold time less the data
# delay. The same margin is read here from the block as the negated hold
# slack of each input, with and without the SDC's derates, and the model is
# then written again without derates.

set corner $::env(PROBE_CORNER)
set design $::env(PROBE_DESIGN)
set work $::env(PROBE_WORK)
set_thread_count 1
source flow/one_corner.tcl
foreach file $lef_files { read_lef $file }
read_def $design.def
set ::env(NADOR_SDC_MODE) func
set ::env(NADOR_SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
read_spef $design.spef
puts "derate_probe: $design at the $corner corner, mode func"

# The ECO 1 models are written with each gate input timed on its own. For
# those, PROBE_HOOKS names the layout tool's hook file that times them so,
# and only the layout tool's session gets it.
if {[info exists ::env(PROBE_HOOKS)] && $::env(PROBE_HOOKS) ne ""} {
    source $::env(PROBE_HOOKS)
    time_inputs_one_by_one
}

set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend inputs $port
}
set_input_delay -min 0 -clock clk $inputs
set_clock_uncertainty -hold 0 [get_clocks clk]

proc report_margins {label} {
    foreach port $::inputs {
        set pin [sta::get_port_pin $port]
        set margins {}
        foreach rf {rise fall} {
            set slack [get_property $pin slack_min_$rf]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                lappend margins [format %.3f [expr {-$slack}]]
            } else {
                lappend margins none
            }
        }
        puts "derate_probe: $label [get_full_name $port] [join $margins { }]"
    }
}

report_margins derated
# Worst hold path of each "port rise|fall" pair in PROBE_PATHS, derated
if {[info exists ::env(PROBE_PATHS)]} {
    foreach {name rf} $::env(PROBE_PATHS) {
        puts "derate_probe: path $name $rf"
        report_checks -path_delay min -${rf}_from [get_ports $name] -format full_clock_expanded \
            -fields {slew cap input_pin} -digits 3
    }
}
unset_timing_derate
report_margins underated
write_timing_model -library_name nador_l1d_$corner $work/nador_l1d_${corner}_underated.lib
puts "derate_probe: done"
