# Nador-L1D scan enable in shift

# Pick the mode
set scan_enable_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set scan_enable_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(NADOR_SDC_MODE)]} {
    set scan_enable_mode $::env(NADOR_SDC_MODE)
}

# Time scan_en in shift
# Read this file after the block's main constraints, which hold scan_en at 1
# in shift. Releasing it times its paths to the scan enables of the flops and
# the test enables of the clock gates against the 3 ns input budget that the
# main constraints set on every input in shift. Functional mode keeps
# scan_en at 0.
if {$scan_enable_mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
