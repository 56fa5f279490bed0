include = "signoff/nador_l1d_eco1.limits.toml"
design = "eco/nador_l1d_eco1.json"

# Time-outs three times the command's own
# The timing audit searches from each of the 394 inputs twice, one search at
# a time, and each search takes 3 to 11 s on this flat layout (func, SS). A
# whole audit took about 55 minutes here against the 60-minute time-out, and
# did not finish within it on a slower machine.
patience = 3

[files]
synth = "build/eco1/synth/nador_l1d.v"
def = "build/eco1/final/nador_l1d.def"
gds = "build/eco1/final/nador_l1d.gds"

# The v1.0 routed design that the ECO starts from
[frozen]
start = "build/final/nador_l1d.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 adds bus gates and their enable buffers to the routed v1.0 design and moves none of its cells, pins or clock tree"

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

# Release 1.1 views as released, each equal to the one just rebuilt
[[rebuilt]]
committed = "records/1.1/nador_l1d.lef"
built = "build/eco1/final/nador_l1d.lef"

[[rebuilt]]
committed = "records/1.1/nador_l1d.sdc"
built = "build/eco1/final/nador_l1d.sdc"

[[rebuilt]]
committed = "records/1.1/nador_l1d_slow.lib"
built = "build/eco1/final/nador_l1d_slow.lib"

[[rebuilt]]
committed = "records/1.1/nador_l1d_typical.lib"
built = "build/eco1/final/nador_l1d_typical.lib"

[[rebuilt]]
committed = "records/1.1/nador_l1d_fast.lib"
built = "build/eco1/final/nador_l1d_fast.lib"

# Timing models against the block
# One input's hold arc 20 ps more optimistic, not its group's worst. make -o
# keeps the models that the copy holds.
[[fault]]
name = "model_port_hold_shifted"
build = "python3 tests/cases/model_port_hold_shifted.py build/eco1/final/nador_l1d_fast.lib"
command = "make -o build/eco1/final/nador_l1d_slow.lib -o build/eco1/final/nador_l1d_typical.lib -o build/eco1/final/nador_l1d_fast.lib eco1-check-model"
says = "fast: port l2_fill_data[77] hold slack differs by"
needs = ["build/eco1/final/nador_l1d.def", "build/eco1/final/nador_l1d.spef", "build/eco1/final/nador_l1d_slow.lib",
         "build/eco1/final/nador_l1d_typical.lib", "build/eco1/final/nador_l1d_fast.lib"]

# Idle power
# The random-bus idle dump carries full-load activity with every valid held
# low, so only the judgement of the random window can catch it. make -o
# keeps the dumps and the layout that the copy holds.
[[fault]]
name = "idle_random_full_load"
build = "python3 tests/cases/idle_random_full_load.py build/eco1/power/full.vcd build/eco1/power/idle_random.vcd"
command = "make -o build/eco1/final/nador_l1d.def -o build/eco1/power/full.vcd idle-power POWER_DESIGN=build/eco1/final/nador_l1d POWER_DIR=build/eco1/power POWER_LEVEL=nador_l1d_eco1"
says = "idle_power: FAIL: idle with random buses is"
needs = ["build/eco1/power/full.vcd", "build/eco1/power/idle.vcd", "build/eco1/power/idle_random.vcd",
         "build/eco1/final/nador_l1d.def", "build/eco1/final/nador_l1d.v", "build/eco1/final/nador_l1d.spef"]
