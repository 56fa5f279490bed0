# Liberty of one corner

# Load one corner alone: with both loaded, the fast corner takes the slow
# clock-to-output of the RAMs and hides hold at the level above.
source flow/views.tcl
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach file $lib_files {
    if {[string match fake* [file tail $file]]} {
        read_liberty $file
    } else {
        read_liberty [string map [list _SS_ _${tag}_] $file]
    }
}
