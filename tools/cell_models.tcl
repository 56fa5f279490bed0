# Cell models for netlist simulation

lassign $argv out_file
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach file [lsort [glob $libs/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]] {
        read_liberty $file
    }
}
write_cell_models $out_file
