# Nador-L1D synthesis

lassign $argv out_dir file_list
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 8

# Read the slow corner, LVT first
foreach vt {LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The RTL instantiates the RVT clock gate, so its library is read too.
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Read the macros last
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $libs/$macro.lib
}

# Bar cells
# DFFHQx4 has no scan twin, and scan flops, latches and asynchronous
# flops are kept out so that every register can be swapped to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
              DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# Keep registers and their polarity
set_reset_inputs rst_n
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate register groups of eight or more
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# Read the design
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $handle
read_rtl -top nador_l1d {*}$sources
link_design nador_l1d

# Keep the idle bus gates of the compact derivative
# Without this, synthesis folds the AND gate of each request and fill bus bit
# into the enable of the register behind it, and an idle bus toggles the
# register inputs again. Release 1.1 adds the gates in its layout instead.
if {[info exists ::env(SYNTH_KEEP_BUS_GATES)]} {
    set bus_nets [get_nets -hierarchical {u_port?.request_addr* u_port?.request_op* u_port?.request_wdata*
        u_port?.request_be* u_port?.request_id* u_fill.fill_data* u_fill.fill_chunk* u_fill.fill_id*}]
    if {[llength $bus_nets] != 365} {
        error "synth: found [llength $bus_nets] gated bus nets, expected 365"
    }
    set_dont_touch $bus_nets
}

# Read constraints
set ::env(NADOR_SDC_MODE) func
read_sdc -read_dir /opt/signoff constraints/nador_l1d.sdc

# Build the netlist
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_cell_usage -flat
report_checks -path_count 20 -format end
report_checks -path_count 5
write_netlist $out_dir/nador_l1d.v
