# Layout tool steps of the ECO stage

# Extract and hand the wires to the timer
# laypnr's timer sees no wires after a plain extract_parasitics until a SPEF
# is written and read back; -for_timing hands them over at once. The rules
# file also makes the estimates of new nets follow extraction.
proc extract_for_timing {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -for_timing
}

# Repair without moving cells or rebuilding logic
# -few_cells keeps setup repair to small timed steps. -hold_missed_only
# pads only the ends under the margin: without it, 287 failing ends got
# 2,093 buffers, because every end near the margin was padded as well.
proc repair_setup_locally {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_cell_moves -few_cells
}

proc repair_hold_locally {hold_margin setup_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin $setup_margin \
        -skip_pin_swap -skip_cell_moves
}

# Count opens, dead ends and rings by metal
proc wiring_faults {} {
    check_wiring
}
