# Clock insertion delay and skew of one corner

set corner $::env(CLOCK_CORNER)
set design $::env(CLOCK_DESIGN)
source flow/one_corner.tcl
read_db $design.odb
set ::env(NADOR_SDC_MODE) func
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
read_spef $design.spef
puts "clock_report: $design at the $corner corner, mode func"

# Sum the arrivals at register and RAM clock pins
# Late arrivals carry the 5% late derate and early ones the early derate.
proc summary {label pins} {
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set count [llength $late]
    if {$count == 0} { error "clock_report: no $label clock pins" }
    set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
    puts [format "clock_report: %-11s %6d pins, insertion %.1f to %.1f ps (mean %.1f), early %.1f to %.1f ps, spread %.1f ps" \
        $label $count [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}

set flops {}
foreach pin [all_registers -clock_pins] {
    if {![string match fake* [get_property [get_property $pin instance] ref_name]]} {
        lappend flops $pin
    }
}
set rams [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name == clk || name == rclk || name == wclk"]
summary flops $flops
summary "RAM clocks" $rams
