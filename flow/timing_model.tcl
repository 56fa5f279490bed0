# Timing model of one corner

# Load one corner alone: with both loaded, the fast model takes the slow
# clock-to-output of the RAMs and hides hold at the level above.
set corner $::env(MODEL_CORNER)
source flow/views.tcl
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach file $lib_files {
    if {[string match fake* [file tail $file]]} {
        read_liberty $file
    } else {
        read_liberty [string map [list _SS_ _${tag}_] $file]
    }
}
read_db build/final/nador_l1d.odb
set ::env(NADOR_SDC_MODE) func
set ::env(NADOR_SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc constraints/nador_l1d.sdc
read_spef build/final/nador_l1d.spef
write_timing_model -library_name nador_l1d_$corner build/final/nador_l1d_$corner.lib
