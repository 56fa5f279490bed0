# Slow, typical and fast corners

source flow/views.tcl

# Read the three corners
# The RAMs have only a typical view, so it serves every corner; the SDC
# derates it by 10%.
define_corners slow typical fast
foreach corner {slow typical fast} {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach file $lib_files {
        if {[string match fake* [file tail $file]]} {
            read_liberty -corner $corner $file
        } else {
            read_liberty -corner $corner [string map [list _SS_ _${tag}_] $file]
        }
    }
}
