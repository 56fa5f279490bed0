# Slow and fast corners

source flow/views.tcl

# Read both corners
# The RAMs have only a typical view, so it serves both corners; the SDC
# derates it by 10%.
define_corners slow fast
foreach corner {slow fast} {
    set tag [dict get {slow SS fast FF} $corner]
    foreach file $lib_files {
        if {[lsearch -exact [lmap master $macro_masters { string equal [file tail $file] $master.lib }] 1] >= 0} {
            read_liberty -corner $corner $file
        } else {
            read_liberty -corner $corner [string map [list _SS_ _${tag}_] $file]
        }
    }
}
