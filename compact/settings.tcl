# Compact derivative settings

# Outline
# Nador-L1D compact floorplan, Outline: 7.5 um pair channels and the content
# at 65% of the core, in a die of at most 35,800 um2.
set pair_channel 7.5
set target_utilization 65.0
set max_die_area 35800.0

# Views
# The models time each gate input on its own, as sign-off does, and the
# views are headed with the derivative's sources.
set model_inputs_one_by_one 1
set view_sources {rtl constraints {flow/*.tcl} tools/synth.tcl tools/view_hooks.tcl design.json
    {eco/*.patch} {eco/*.json} {compact/*.tcl}}
set view_title "Nador-L1D compact"
set view_target "make compact-views"
