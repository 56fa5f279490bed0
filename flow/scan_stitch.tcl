# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Order the scan flops in a serpentine over horizontal bands
# Each band is 10 um high; even bands run west to east, odd ones back.
set band_height [expr {10.0 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} { error "scan_stitch.tcl: [$inst getName] is not placed" }
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key $inst]
}
if {[llength $flops] < $chain_count} { error "scan_stitch.tcl: only [llength $flops] scan flops" }
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

# Cut the order into chains of equal length and wire them
set total [llength $flops]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end

    # Drive the first flop from scan_in
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "scan_stitch.tcl: no port scan_in\[$chain\]" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach member $members {
        set inst [lindex $member 2]
        set scan_pin [$inst findITerm SI]
        if {[$scan_pin getNet] ne "NULL"} { error "scan_stitch.tcl: [$inst getName] is already stitched" }
        $scan_pin connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $net
        }
    }

    # Feed the last flop to scan_out through the buffer that ties it low
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$port getNet]
    set driver ""
    foreach term [$out_net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_stitch.tcl: scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$driver findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        odb::dbInst_destroy $tie
    }
    puts "scan_stitch.tcl: chain $chain has [llength $members] flops"
}
