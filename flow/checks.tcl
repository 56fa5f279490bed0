# Stage checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults {}

# Check the macros
# Each is placed and fixed, turned N or FN, on the manufacturing grid, and
# flush with the core edge or at least 14 um from it.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "macro $name is turned [$inst getOrient]"
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                     [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap < 0 || ($gap > 0 && $gap < 14 * $dbu)} {
            lappend faults "macro $name stands [expr {double($gap) / $dbu}] um from a core edge"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "checks.tcl: [llength $macros] macros checked"

# Check supply connections
set open 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr open
            if {$open <= 10} { lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected" }
        }
    }
}
if {$open > 10} { lappend faults "[expr {$open - 10}] more supply pins are unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "supply net $net: $message"
    }
}

# Find unconstrained endpoints
if {[info exists check_timing] && $check_timing} {
    set report [file join $check_dir unconstrained.rpt]
    check_setup -unconstrained_endpoints > $report
    if {[file size $report] > 0} {
        lappend faults "unconstrained endpoints, see $report"
    }
}

if {[llength $faults]} {
    foreach fault $faults { puts "checks.tcl: $fault" }
    error "checks.tcl: [llength $faults] faults"
}
puts "checks.tcl: macros, supplies[expr {[info exists check_timing] && $check_timing ? " and endpoints" : ""}] are clean"
