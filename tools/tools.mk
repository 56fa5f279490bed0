# Tool commands

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version

# Floorplan, placement and routing
LAYOUT = laypnr -exit
LAYOUT_VERSION = laypnr -version

# Equivalence of a layout netlist with the RTL
PROVE_EQUIVALENCE = tools/equivalence.sh
EQUIVALENCE_VERSION = eqcheck --version

# Stage log checks
CHECK_STAGE_LOG = tools/check_log.sh

# Workload activity of a placed netlist
POWER_ACTIVITY = tools/power_activity.sh

# Simulator
SIMULATOR_VERSION = poppy --version

# Equivalence of an ECO's RTL with a frozen or resynthesized netlist
PROVE_ECO_EQUIVALENCE = tools/eco_equivalence.sh
