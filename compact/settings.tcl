# Compact derivative settings

# Outline
# Nador-L1D compact floorplan, Outline: 7.5 um pair channels and the content
# at 65% of the core, in a die of at most 35,800 um2.
set pair_channel 7.5
set target_utilization 65.0
set max_die_area 35800.0

# Timing ECO
# The ECO times with the open tool's extraction, as sign-off does. With
# this tool's own, it read up to 5.8 ps more hold slack than sign-off at the
# fast corner on a scan link behind two clock gates, and aiming 3 ps
# further took 1,784 buffers instead of 242 (run
# 2026-12-22-compact-first-layout). The aims keep 2 ps over the +10 ps hold
# guard and 4 ps over the +30 ps setup guard, whose worst path, from
# l2_req_ready, read 30.9 ps with this extraction.
set reference_extraction 1
set hold_aim_ps 12.0
set setup_aim_ps 34.0

# Views
# The models time each gate input on its own, as sign-off does, and the
# views are headed with the derivative's sources.
set model_inputs_one_by_one 1
set view_sources {rtl constraints {flow/*.tcl} tools/synth.tcl tools/view_hooks.tcl design.json
    {eco/*.patch} {eco/*.json} {compact/*.tcl} {compact/*.patch} {compact/*.json}}
set view_title "Nador-L1D compact"
set view_target "make compact-views"
