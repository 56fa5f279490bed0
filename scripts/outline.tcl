# Outline from the netlist

source flow/views.tcl
foreach file $lef_files { read_lef $file }
set def $::env(OUTLINE_DEF)
puts "outline: reading $def"
read_def $def

# Sum cells, taps and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {$cell_area + $tap_area + $macro_area}]
puts [format "outline: cells %.1f um2, taps %.1f um2, macros %.1f um2, sum %.1f um2" \
    $cell_area $tap_area $macro_area $used]

# List core heights in steps of eight rows
# The core width is fixed by the bank row, so only the height moves.
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set die [$block getDieArea]
set margin_y [expr {(double([$die dy]) - [$core dy]) / $dbu}]
set target 53.0
if {[info exists ::env(OUTLINE_TARGET)]} { set target $::env(OUTLINE_TARGET) }
set wanted_rows [expr {$used / ($target / 100.0) / $core_width / 0.270}]
puts [format "outline: core width %.3f um, %.1f rows give %.1f%%" $core_width $wanted_rows $target]
set base [expr {int($wanted_rows / 8) * 8}]
foreach rows [list [expr {$base - 8}] $base [expr {$base + 8}] [expr {$base + 16}]] {
    set height [expr {$rows * 0.270}]
    set utilization [expr {100.0 * $used / ($core_width * $height)}]
    set die_height [expr {$height + $margin_y}]
    set aspect [expr {$die_height > [$die dx] / double($dbu) ? $die_height * $dbu / [$die dx] : [$die dx] / double($dbu) / $die_height}]
    puts [format "outline: %d rows, core height %.2f um, die %.2f x %.2f um, aspect %.3f, utilization %.2f%%" \
        $rows $height [expr {[$die dx] / double($dbu)}] $die_height $aspect $utilization]
}
set rows [expr {round(double([$core dy]) / $dbu / 0.270)}]
puts [format "outline: this DEF has %d rows, utilization %.2f%%" $rows \
    [expr {100.0 * $used / ($core_width * [$core dy] / $dbu)}]]
