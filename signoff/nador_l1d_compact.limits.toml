# Nador-L1D compact limits: the specification's, with a hit latency of 4 and a smaller outline
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3
# The cells setting is the ceiling, twice the estimate of about 48,000
size_ratio = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_64x64 = 1.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Load/store unit, abutted on the west edge
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# L2 channels, across the cluster on the east edge
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Two hits per cycle with the ports in different halves
[[goal]]
figure = "bench_hit_rate_pct"
min = 100

# A 64-byte fill in four cycles
[[goal]]
figure = "bench_fill_cycles"
max = 4

# Load hit latency, the same for every bank, and that of releases 1.0 and 1.1,
# which the core's scheduler is built for
[[goal]]
figure = "bench_hit_latency_max"
max = 4

[[goal]]
figure = "hit_latency_spread"
value = "bench_hit_latency_max - bench_hit_latency_min"
max = 0

# The compact outline: 22,582 um2 of cells, taps and RAMs at the floorplan
# fill 65% of the core, about 81% of the 43,902 um2 of releases 1.0 and 1.1
[[goal]]
figure = "die_area_um2"
max = 35800
