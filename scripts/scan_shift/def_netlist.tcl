# Netlist of a layout DEF

source flow/views.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(NETLIST_DEF)

# Write the logic cells only
# Taps and fillers have no function, and the kit has no models of them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
puts "def_netlist.tcl: wrote $::env(NETLIST_VERILOG)"
