include = "signoff/nador_l1d_compact.limits.toml"
# Release 1.1's RTL with its fixes, and the bench with their tests
design = "compact/nador_l1d_compact.json"

# Time-outs three times the command's own
# The timing audit searches from each of the 394 inputs twice, one search at
# a time, and each search takes 3 to 11 s on this flat layout (func, SS). A
# whole audit took about 55 minutes here against the 60-minute time-out, and
# did not finish within it on a slower machine.
patience = 3

[files]
synth = "build/compact/synth/nador_l1d.v"
def = "build/compact/final/nador_l1d.def"
gds = "build/compact/final/nador_l1d.gds"

[[mode]]
name = "func"
sdc = ["constraints/nador_l1d.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nador_l1d.sdc", "constraints/scan_enable.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["core_req0_addr[0]", "core_req0_addr[1]", "core_req0_addr[2]",
         "core_req1_addr[0]", "core_req1_addr[1]", "core_req1_addr[2]"]
reason = "the interface ignores address bits [2:0]: a load returns the whole doubleword at addr[35:3] and a store writes the bytes its enables select (Nador-L1D interface, Ports)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the sixteen chains are stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# Own checks on planted faults
# Each fault damages a stage file of the copy in place. make -o keeps make
# from remaking the stage file that the check reads, because the copy lacks
# the larger files of the stages before it.

# Floorplan and scan check of the compact outline
[[fault]]
name = "bank_turned"
build = "python3 tests/cases/bank_turned.py build/compact/place/nador_l1d.def"
command = "make -o build/compact/place/nador_l1d.odb compact-check-floorplan"
says = "u_row_even.u_bank_w3.u_ram is turned R180"
needs = ["build/compact/place/nador_l1d.def"]

[[fault]]
name = "die_grown"
build = "python3 tests/cases/die_grown.py build/compact/place/nador_l1d.def"
command = "make -o build/compact/place/nador_l1d.odb compact-check-floorplan"
says = "the die is larger than"
needs = ["build/compact/place/nador_l1d.def"]

# Timing models against the block
[[fault]]
name = "model_hold_scaled"
build = "python3 tests/cases/model_hold_scaled.py build/compact/final/nador_l1d_fast.lib"
command = "make -o build/compact/final/nador_l1d_slow.lib -o build/compact/final/nador_l1d_typical.lib -o build/compact/final/nador_l1d_fast.lib compact-check-model"
says = "fast: L2 inputs worst hold slack differs by"
needs = ["build/compact/final/nador_l1d.def", "build/compact/final/nador_l1d.spef", "build/compact/final/nador_l1d_slow.lib",
         "build/compact/final/nador_l1d_typical.lib", "build/compact/final/nador_l1d_fast.lib"]

# One input's hold arc 20 ps more optimistic, not its group's worst
[[fault]]
name = "model_port_hold_shifted"
build = "python3 tests/cases/model_port_hold_shifted.py build/compact/final/nador_l1d_fast.lib"
command = "make -o build/compact/final/nador_l1d_slow.lib -o build/compact/final/nador_l1d_typical.lib -o build/compact/final/nador_l1d_fast.lib compact-check-model"
says = "fast: port l2_fill_data[77] hold slack differs by"
needs = ["build/compact/final/nador_l1d.def", "build/compact/final/nador_l1d.spef", "build/compact/final/nador_l1d_slow.lib",
         "build/compact/final/nador_l1d_typical.lib", "build/compact/final/nador_l1d_fast.lib"]

# Abstract
[[fault]]
name = "abstract_pins_swapped"
build = "python3 tests/cases/abstract_pins_swapped.py build/compact/final/nador_l1d.lef"
command = "make -o build/compact/final/nador_l1d.def compact-check-abstract"
says = "is outside the port 0 request band"
needs = ["build/compact/final/nador_l1d.lef", "build/compact/final/nador_l1d.def"]

# Idle power, judged with random idle buses too
[[fault]]
name = "idle_random_full_load"
build = "python3 tests/cases/idle_random_full_load.py build/compact/power/full.vcd build/compact/power/idle_random.vcd"
command = "make -o build/compact/final/nador_l1d.def -o build/compact/power/full.vcd idle-power POWER_DESIGN=build/compact/final/nador_l1d POWER_DIR=build/compact/power POWER_LEVEL=nador_l1d_compact"
says = "idle_power: FAIL: idle with random buses is"
needs = ["build/compact/power/full.vcd", "build/compact/power/idle.vcd", "build/compact/power/idle_random.vcd",
         "build/compact/final/nador_l1d.def", "build/compact/final/nador_l1d.v", "build/compact/final/nador_l1d.spef"]

# Committed hand-off views of the derivative, each equal to the one just rebuilt
[[rebuilt]]
committed = "views/compact/nador_l1d.lef"
built = "build/compact/final/nador_l1d.lef"

[[rebuilt]]
committed = "views/compact/nador_l1d.sdc"
built = "build/compact/final/nador_l1d.sdc"

[[rebuilt]]
committed = "views/compact/nador_l1d_slow.lib"
built = "build/compact/final/nador_l1d_slow.lib"

[[rebuilt]]
committed = "views/compact/nador_l1d_typical.lib"
built = "build/compact/final/nador_l1d_typical.lib"

[[rebuilt]]
committed = "views/compact/nador_l1d_fast.lib"
built = "build/compact/final/nador_l1d_fast.lib"
