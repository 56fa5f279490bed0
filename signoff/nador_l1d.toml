include = "signoff/nador_l1d.limits.toml"
design = "design.json"

# Time-outs three times the command's own
# The timing audit searches from each of the 394 inputs twice, one search at
# a time, and each search takes 3 to 11 s on this flat layout (func, SS). A
# whole audit took about 55 minutes here against the 60-minute time-out, and
# did not finish within it on a slower machine.
patience = 3

[files]
synth = "build/synth/nador_l1d.v"
def = "build/final/nador_l1d.def"
gds = "build/final/nador_l1d.gds"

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
# Each fault damages a stage file of the copy in place or patches its RTL.
# make -o keeps make from remaking the stage file that the check reads,
# because the copy lacks the larger files of the stages before it.

# Floorplan and scan check
[[fault]]
name = "bank_turned"
build = "python3 tests/cases/bank_turned.py build/place/nador_l1d.def"
command = "make -o build/place/nador_l1d.odb check-floorplan"
says = "u_row_even.u_bank_w3.u_ram is turned R180"
needs = ["build/place/nador_l1d.def"]

[[fault]]
name = "core_pin_moved_east"
build = "python3 tests/cases/core_pin_moved_east.py build/place/nador_l1d.def"
command = "make -o build/place/nador_l1d.odb check-floorplan"
says = "pin core_req0_valid is on the east edge, not west"
needs = ["build/place/nador_l1d.def"]

[[fault]]
name = "chain_cut"
build = "python3 tests/cases/chain_cut.py build/place/nador_l1d.def"
command = "make -o build/place/nador_l1d.odb check-floorplan"
says = "scan flops are on no chain"
needs = ["build/place/nador_l1d.def"]

# Scan shift
[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/cases/scan_inputs_swapped.py build/place/nador_l1d.v"
command = "make -o build/place/nador_l1d.odb scan-shift"
says = "1 scan flops are on no chain"
needs = ["build/place/nador_l1d.v"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/cases/scan_enable_tied_low.py build/place/nador_l1d.v"
command = "make -o build/place/nador_l1d.odb scan-shift"
says = "bits wrong"
needs = ["build/place/nador_l1d.v"]

# Reset from an unknown state
[[fault]]
name = "reset_port_count"
patch = "tests/cases/reset_port_count.patch"
command = "make -o build/synth/nador_l1d.v reset-unknown"
says = "unknown control output: ready x x"
needs = ["build/synth/nador_l1d.v"]

[[fault]]
name = "reset_response_valid"
patch = "tests/cases/reset_response_valid.patch"
command = "make -o build/synth/nador_l1d.v reset-unknown"
says = "before initialization ended"
needs = ["build/synth/nador_l1d.v"]

# SLVT share
[[fault]]
name = "cells_turned_slvt"
build = "python3 tests/cases/cells_turned_slvt.py build/place/nador_l1d.def"
command = "make -o build/place/nador_l1d.odb slvt-share"
says = "FAIL: SLVT is"
needs = ["build/place/nador_l1d.def"]

[[fault]]
name = "empty_def"
build = "sh tests/cases/empty_def.sh build/place/nador_l1d.def"
command = "make -o build/place/nador_l1d.odb slvt-share"
says = "has no single COMPONENTS section"
needs = ["build/place/nador_l1d.def"]

# Unit clock gates in idle
[[fault]]
name = "gate_enable_held"
patch = "tests/cases/gate_enable_held.patch"
command = "make gate-check"
says = "gate_check: FAIL in run 1"

# Timing models
[[fault]]
name = "model_hold_scaled"
build = "python3 tests/cases/model_hold_scaled.py build/final/nador_l1d_fast.lib"
command = "make check-model"
says = "fast: L2 inputs worst hold slack differs by"
needs = ["build/final/nador_l1d.def", "build/final/nador_l1d.spef", "build/final/nador_l1d_slow.lib",
         "build/final/nador_l1d_typical.lib", "build/final/nador_l1d_fast.lib"]

# Abstract
[[fault]]
name = "abstract_pins_swapped"
build = "python3 tests/cases/abstract_pins_swapped.py build/final/nador_l1d.lef"
command = "make check-abstract"
says = "is outside the port 0 request band"
needs = ["build/final/nador_l1d.lef", "build/final/nador_l1d.def"]

# RAM hold count
[[fault]]
name = "ram_drivers_named_hold"
build = "python3 tests/cases/ram_drivers_named_hold.py build/final/nador_l1d.def"
command = "make -o build/final/nador_l1d.odb ram-hold"
says = "ram_hold: FAIL: 60 hold buffers in front of RAM inputs, limit 50"
needs = ["build/final/nador_l1d.def"]

# Idle power
# The idle window's dump is replaced by the one with random idle buses.
[[fault]]
name = "idle_buses_random"
build = "cp build/power/idle_random.vcd build/power/idle.vcd"
command = "make -o build/final/nador_l1d.def -o build/power/full.vcd idle-power"
says = "idle_power: FAIL: idle is"
needs = ["build/power/full.vcd", "build/power/idle.vcd", "build/power/idle_random.vcd", "build/final/nador_l1d.def",
         "build/final/nador_l1d.v", "build/final/nador_l1d.spef"]

# Release 1.0 views as released, each equal to the one just rebuilt
[[rebuilt]]
committed = "records/1.0/nador_l1d.lef"
built = "build/final/nador_l1d.lef"

[[rebuilt]]
committed = "records/1.0/nador_l1d.sdc"
built = "build/final/nador_l1d.sdc"

[[rebuilt]]
committed = "records/1.0/nador_l1d_slow.lib"
built = "build/final/nador_l1d_slow.lib"

[[rebuilt]]
committed = "records/1.0/nador_l1d_typical.lib"
built = "build/final/nador_l1d_typical.lib"

[[rebuilt]]
committed = "records/1.0/nador_l1d_fast.lib"
built = "build/final/nador_l1d_fast.lib"
