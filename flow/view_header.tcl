# Origin line of a hand-off view

# The commit is the last one that changed the view's sources, so that a view
# rebuilt from a later commit with the same sources is equal to the
# committed one.
proc head_view {file opening closing what} {
    if {[catch { exec git log -1 --format=%h -- rtl constraints {flow/*.tcl} tools/synth.tcl design.json } commit] ||
        $commit eq ""} {
        set commit unknown
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    set line "$opening Nador-L1D $what, written by make views from the sources of commit $commit"
    if {$closing ne ""} { append line " $closing" }
    puts $channel $line
    puts -nonewline $channel $text
    close $channel
}
