# Simulator of the own checks

# Testbench simulation: simulate.sh rtl|netlist|netlist-random FILES.f TOP SEED [PLUSARGS...]
SIMULATE_CHECK = tools/simulate.sh
