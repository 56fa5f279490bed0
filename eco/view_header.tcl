# Origin line of an ECO 1 hand-off view

# The commit is the last one that changed the sources of v1.0 or of the
# ECO, so that a view rebuilt from a later commit with the same sources is
# equal to the committed one.
proc head_view {file opening closing what} {
    if {[catch { exec git log -1 --format=%h -- rtl constraints {flow/*.tcl} tools/synth.tcl tools/view_hooks.tcl design.json {eco/*.patch} {eco/*.tcl} {eco/*.json} } commit] ||
        $commit eq ""} {
        set commit unknown
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub {^[^\n]*generated-by:[^\n]*\n} $text {} text
    set channel [open $file w]
    set line "$opening Nador-L1D ECO 1 $what, written by make eco1-views from the sources of commit $commit"
    if {$closing ne ""} { append line " $closing" }
    puts $channel $line
    puts -nonewline $channel $text
    close $channel
}
