# Idle and full-load power at placement

source flow/views.tcl
foreach file $lef_files { read_lef $file }

# Read the typical corner
set typical_libs {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF_${vt}_TT_nldm_220122 SIMPLE_${vt}_TT_nldm_211120 AO_${vt}_TT_nldm_211120 OA_${vt}_TT_nldm_211120} {
        lappend typical_libs $lib_dir/asap7sc7p5t_[subst $group].lib.gz
    }
    lappend typical_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
lappend typical_libs $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
foreach master $macro_masters { lappend typical_libs $lib_dir/$master.lib }
foreach file $typical_libs { read_liberty $file }

read_def $::env(POWER_DEF)
set ::env(SIGNOFF_MODE) func
read_sdc constraints/nador_l1d.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Power of each window
proc window_power {vcd} {
    read_vcd -scope nador_l1d_power_window/tb/dut $vcd
    set report [file rootname $vcd].power.rpt
    report_power -digits 6 > $report
    set powers {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set powers $group $total
        }
    }
    close $handle
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![dict exists $powers $group]} { error "idle_power.tcl: no $group line in $report" }
    }
    return $powers
}

puts "idle_power: full-load window"
set full [window_power $::env(POWER_FULL_VCD)]
puts "idle_power: idle window"
set idle [window_power $::env(POWER_IDLE_VCD)]

# Compare standard-cell power
# Standard-cell power is the total less the RAMs' own.
set full_cells [expr {[dict get $full Total] - [dict get $full Macro]}]
set idle_cells [expr {[dict get $idle Total] - [dict get $idle Macro]}]
set ratio [expr {100.0 * $idle_cells / $full_cells}]
foreach {name powers} [list full $full idle $idle] {
    puts [format "idle_power: %-4s sequential %.3f mW, combinational %.3f mW, clock %.3f mW, RAMs %.3f mW, total %.3f mW" $name \
        [expr {1e3 * [dict get $powers Sequential]}] [expr {1e3 * [dict get $powers Combinational]}] \
        [expr {1e3 * [dict get $powers Clock]}] [expr {1e3 * [dict get $powers Macro]}] [expr {1e3 * [dict get $powers Total]}]]
}
puts [format "idle_power: standard cells %.3f mW idle, %.3f mW at full load, %.1f%% (limit 15%%)" \
    [expr {1e3 * $idle_cells}] [expr {1e3 * $full_cells}] $ratio]
if {$ratio > 15.0} {
    puts "idle_power: FAIL"
    exit 1
}
puts "idle_power: PASS"
