# Simulator of the own checks

# Testbench simulation: simulate.sh rtl|rtl-random|netlist|netlist-random FILES.f TOP SEED [PLUSARGS...]
SIMULATE_CHECK = tools/simulate.sh
