# Origin line of a hand-off view

# The commit is the last one that changed the view's sources, so that a view
# rebuilt from a later commit with the same sources is equal to the
# committed one. The writer's own generated-by line is dropped, since the
# views are committed and the origin line says where they come from.
# A level's settings may name other sources, its title and its make target.
if {![info exists view_sources]} {
    set view_sources {rtl constraints {flow/*.tcl} tools/synth.tcl design.json}
}
if {![info exists view_title]} {
    set view_title Nador-L1D
}
if {![info exists view_target]} {
    set view_target "make views"
}

proc head_view {file opening closing what} {
    global view_sources view_title view_target
    if {[catch { exec git log -1 --format=%h -- {*}$view_sources } commit] || $commit eq ""} {
        set commit unknown
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub {^[^\n]*generated-by:[^\n]*\n} $text {} text
    set channel [open $file w]
    set line "$opening $view_title $what, written by $view_target from the sources of commit $commit"
    if {$closing ne ""} { append line " $closing" }
    puts $channel $line
    puts -nonewline $channel $text
    close $channel
}
