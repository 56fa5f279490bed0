# Reference extraction of a routed DEF

source flow/views.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(REFERENCE_DEF)

# Give the cut layers the kit's via resistance
# The kit states it for the timer's estimates alone (set_layer_rc -via), and
# extraction takes it from the cut layers.
set channel [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} {
    error "reference_parasitics: no via resistance in $platform/setRC.tcl"
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REFERENCE_SPEF)
puts "reference_parasitics: $::env(REFERENCE_SPEF) written, $cuts cut layers with resistance"
