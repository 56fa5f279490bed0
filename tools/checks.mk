# Simulator of the own checks

# Four-state simulation: simulate.sh rtl|netlist FILES.f TOP SEED [PLUSARGS...]
SIMULATE_CHECK = tools/simulate.sh
