# Pin placement

# Collect ports by name, bus bits in index order
proc ports_named {names} {
    set found {}
    foreach name $names {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list 0 $port]
            } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
                lappend bits [list $index $port]
            }
        }
        if {![llength $bits]} { error "pins.tcl: no port $name" }
        foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
    }
    return $found
}

set request_fields {valid ready addr op wdata be id}
set response_fields {valid data id err}
set request0 [ports_named [lmap field $request_fields { string cat core_req0_ $field }]]
set response0 [ports_named [lmap field $response_fields { string cat core_rsp0_ $field }]]
set response1 [ports_named [lmap field $response_fields { string cat core_rsp1_ $field }]]
set request1 [ports_named [lmap field $request_fields { string cat core_req1_ $field }]]

# Share the west edge among the core groups
# From north to south: port 0 request, port 0 response, port 1 response,
# port 1 request, each band as long as its share of the pins.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_top [expr {double([$die yMax]) / $dbu}]
set edge_margin 2.0
set pitch [expr {($die_top - 2 * $edge_margin) / ([llength $request0] + [llength $response0] + [llength $response1] + [llength $request1])}]
set top [expr {$die_top - $edge_margin}]
foreach group [list $request0 $response0 $response1 $request1] {
    set bottom [expr {$top - $pitch * [llength $group]}]
    set_io_pin_constraint -pin_names $group -region [format "left:%.3f-%.3f" $bottom $top]
    set top $bottom
}

# Put the L2 channels on the east edge, between the bank rows
set l2_ports [ports_named {l2_req_valid l2_req_ready l2_req_addr l2_req_id
    l2_fill_valid l2_fill_data l2_fill_chunk l2_fill_id l2_fill_credit
    l2_wb_valid l2_wb_ready l2_wb_addr l2_wb_chunk l2_wb_data}]
set_io_pin_constraint -pin_names $l2_ports -region [format "right:%.3f-%.3f" [expr {$core_bottom + $tag_height}] [expr {$core_top - $tag_height}]]

# Bring clock, reset and scan in through the odd row's pair channels
proc channel_region {pair} {
    global core_right pair_pitch bank_width channel
    set left [expr {$core_right - (4 - $pair) * $pair_pitch + $bank_width + 1.0}]
    format "bottom:%.3f-%.3f" $left [expr {$left + $channel - 2.0}]
}
set scan_in [ports_named scan_in]
set scan_out [ports_named scan_out]
set_io_pin_constraint -pin_names [concat [lrange $scan_in 0 7] [lrange $scan_out 0 7]] -region [channel_region 0]
set_io_pin_constraint -pin_names {clk rst_n scan_en} -region [channel_region 1]
set_io_pin_constraint -pin_names [lrange $scan_in 8 15] -region [channel_region 2]
set_io_pin_constraint -pin_names [lrange $scan_out 8 15] -region [channel_region 3]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
