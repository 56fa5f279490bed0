# Origin line of a hand-off view

# The commit is the last one that changed the view's sources, so that a view
# rebuilt from a later commit with the same sources is equal to the
# committed one. The writer's own generated-by line is dropped, since the
# views are committed and the origin line says where they come from.
proc head_view {file opening closing what} {
    if {[catch { exec git log -1 --format=%h -- rtl constraints {flow/*.tcl} tools/synth.tcl design.json } commit] ||
        $commit eq ""} {
        set commit unknown
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub {^[^\n]*generated-by:[^\n]*\n} $text {} text
    set channel [open $file w]
    set line "$opening Nador-L1D $what, written by make views from the sources of commit $commit"
    if {$closing ne ""} { append line " $closing" }
    puts $channel $line
    puts -nonewline $channel $text
    close $channel
}
