# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap.tcl: no net scan_en" }

# Replace each DFFHQN by the SDFH of its size and threshold
# SDFH has only QN, as DFFHQN has, so the functional path keeps its polarity.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] || [string match DFFHQNx*_ASAP7_75t_R $master_name]} {
        error "scan_swap.tcl: [$inst getName] is already $master_name"
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> size vt]} {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
            error "scan_swap.tcl: [$inst getName] is $master_name, which has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Open every clock gate in shift
# Synthesis ties the test enable of the gates it infers low; scan needs them
# open while scan_en is high.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    if {[$test_pin getNet] ne $scan_enable} {
        $test_pin disconnect
        $test_pin connect $scan_enable
        incr rewired
    }
}

# Remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set net [$term getNet]
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads == 0} { odb::dbNet_destroy $net }
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan_swap.tcl: $swapped flops swapped to SDFH, $rewired clock gate test enables tied to scan_en, $removed tie cells removed"
