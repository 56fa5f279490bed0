# Hold buffers ahead of the RAMs

source flow/views.tcl
set database $::env(RAM_HOLD_DB)
puts "ram_hold: reading $database"
read_db $database
set block [ord::get_db_block]

# Count every hold buffer in the design
set total 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr total }
}

# Walk back from each RAM input through hold buffers
set on_rams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![string match hold* [$driver getName]]} break
            incr count
            set input [$driver findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    puts [format "ram_hold: %-34s %4d" [$inst getName] $count]
    incr on_rams $count
}
puts "ram_hold: $total hold buffers, $on_rams of them in chains that end at RAM inputs"
