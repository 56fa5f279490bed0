# Hold buffers ahead of the RAMs

source flow/views.tcl
foreach file $lef_files { read_lef $file }
set def $::env(RAM_HOLD_DEF)
puts "ram_hold: reading $def"
read_def $def
set block [ord::get_db_block]
set failures {}

# Count the RAMs by master
set expected [dict create fakeram_256x64 16 fakeram7_64x256 2 fakeregfile_64x64 1]
set found [dict create]
set rams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict incr found [$master getName]
    lappend rams $inst
}
dict for {name count} $expected {
    set seen [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    puts "ram_hold: $seen of $count $name"
    if {$seen != $count} {
        lappend failures "$seen $name found, $count expected"
    }
}
dict for {name seen} $found {
    if {![dict exists $expected $name]} {
        lappend failures "$seen unexpected macros $name"
    }
}

# Count every hold buffer in the design
# Repair names its hold buffers hold<N>. None at all means that the naming
# has changed and the walk below would see nothing.
set total 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr total }
}
if {$total == 0} {
    lappend failures "no instance is named hold*, so hold buffers can't be told apart"
}

# Walk back from each RAM input through hold buffers
# A net can feed several RAMs (a bank row's address), so each buffer is
# counted once in the total and once for every RAM that it reaches.
set on_rams [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams] {
    set mine [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![string match hold* [$driver getName]]} break
            if {[dict exists $mine [$driver getName]]} break
            dict set mine [$driver getName] 1
            dict set on_rams [$driver getName] 1
            set input [$driver findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    puts [format "ram_hold: %-34s %4d" [$inst getName] [dict size $mine]]
}
set count [dict size $on_rams]
puts "ram_hold: $total hold buffers, $count of them in chains that end at RAM inputs"

# Hold the buffers in front of the RAMs to 50
# The RAM clocks lead the flops that drive the RAM inputs, so the RAMs' 50 ps
# hold has needed 0 to 5 buffers in the routed layouts. Leads of 13 to 31 ps
# took 495, and none at all would take thousands. A count past 50 therefore
# means that a RAM tree has lost its lead, while repair keeps room to vary.
set limit 50
if {$count > $limit} {
    lappend failures "$count hold buffers in front of RAM inputs, limit $limit"
}

# Report the verdict
foreach failure $failures {
    puts "ram_hold: FAIL: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "ram_hold: PASS, [llength $rams] RAMs, $count of at most $limit hold buffers in front of their inputs"
