# Layout tool steps of the routing stage

# Repair hold where it misses the margin
# -hold_missed_only pads only the ends under the margin. Without it, ends
# near the margin were padded as well, and on the global routes the stage
# added 3,120 hold buffers where 2,358 served.
proc repair_hold_missed {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
