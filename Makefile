# Nador-L1D build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
SIGNOFF_CONFIG = signoff/nador_l1d.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_COMMON = flow/views.tcl constraints/nador_l1d.sdc

.PHONY: ci bench-mutants signoff signoff-line-full signoff-line-eco1 all synth floorplan global place picture ci-flow equivalence early check-floorplan idle-power model bench clean tool-versions

all: place

# Synthesis
# The behavioural models of the RAMs stay out, so the RAMs remain macros.
synth: build/synth/nador_l1d.v

build/synth/files.f: design.json
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/macros/")))' > $@

build/synth/nador_l1d.v: build/synth/files.f $(RTL_FILES) tools/synth.tcl constraints/nador_l1d.sdc
	rm -rf build/synth/stages build/synth/hints
	$(SYNTHESIZE) build/synth build/synth/files.f 2>&1 | tee build/synth/synth.log
	$(CHECK_STAGE_LOG) build/synth/synth.log

# Floorplan, macros, pins, taps, scan flops and power grid
floorplan: build/floorplan/nador_l1d.odb

build/floorplan/nador_l1d.odb: build/synth/nador_l1d.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
		flow/scan_swap.tcl flow/power.tcl flow/checks.tcl
	mkdir -p $(@D)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee build/floorplan/floorplan.log
	$(CHECK_STAGE_LOG) build/floorplan/floorplan.log

# Global placement and scan stitching
global: build/global/nador_l1d.odb

build/global/nador_l1d.odb: build/floorplan/nador_l1d.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl
	mkdir -p $(@D)
	$(LAYOUT) flow/global_place.tcl 2>&1 | tee build/global/global_place.log
	$(CHECK_STAGE_LOG) build/global/global_place.log

# Repair, detailed placement and timing at the slow corner
place: build/place/nador_l1d.odb

build/place/nador_l1d.odb: build/global/nador_l1d.odb $(FLOW_COMMON) flow/detail_place.tcl
	mkdir -p $(@D)
	$(LAYOUT) flow/detail_place.tcl 2>&1 | tee build/place/detail_place.log
	$(CHECK_STAGE_LOG) build/place/detail_place.log
	python3 scripts/path_summary.py build/place/timing_paths.rpt > build/place/paths.txt

# Placed layout picture
picture: build/place/nador_l1d.png

build/place/nador_l1d.png: build/place/nador_l1d.odb flow/picture.tcl
	PICTURE_DEF=build/place/nador_l1d.def PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl > build/place/picture.log 2>&1
	convert $@ -colors 16 PNG8:$@

# Equivalence of the placed netlist with the RTL
equivalence: build/equivalence/passed

build/equivalence/passed: build/place/nador_l1d.odb build/synth/files.f
	$(PROVE_EQUIVALENCE) build/place/nador_l1d.v build/synth/nador_l1d.v build/synth/files.f build/synth/hints build/equivalence/run
	touch $@

# Constraints and taps before routing
early: build/place/nador_l1d.odb
	signoff run $(SIGNOFF_CONFIG) --early build/place/nador_l1d.def --out build/signoff/early

# Floorplan and scan targets
check-floorplan: build/place/nador_l1d.odb
	FLOORPLAN_DEF=build/place/nador_l1d.def $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/place/check_floorplan.log

# Flow slice for CI
# Detailed placement is included because the halo and tap checks need legal
# cell positions; it takes well under a minute.
ci-flow: place equivalence early check-floorplan

# Idle against full-load standard-cell power on the routed design
# The final stage writes the netlist and parasitics with the DEF, so the DEF
# stands for all three.
POWER_DESIGN ?= build/final/nador_l1d
POWER_DIR ?= build/power
POWER_FULL_VCD ?= $(POWER_DIR)/full.vcd
POWER_IDLE_VCD ?= $(POWER_DIR)/idle.vcd
POWER_RANDOM_VCD ?= $(POWER_DIR)/idle_random.vcd
POWER_LEVEL ?= nador_l1d
BENCH_FILES := $(wildcard tb/*.sv tb/*.svh)

$(POWER_DIR)/full.vcd: $(POWER_DESIGN).def $(RTL_FILES) $(BENCH_FILES) tools/power_activity.sh scripts/power_window.sv \
		scripts/vcd_window.py scripts/models/ICGx1_ASAP7_75t_R.v
	$(POWER_ACTIVITY) $(POWER_DESIGN).v $(POWER_DIR)

idle-power: $(POWER_DIR)/full.vcd $(POWER_DESIGN).def scripts/idle_power.tcl
	POWER_LEVEL=$(POWER_LEVEL) POWER_DEF=$(POWER_DESIGN).def POWER_SPEF=$(POWER_DESIGN).spef POWER_FULL_VCD=$(POWER_FULL_VCD) \
		POWER_IDLE_VCD=$(POWER_IDLE_VCD) POWER_RANDOM_VCD=$(POWER_RANDOM_VCD) \
		$(OPENROAD) scripts/idle_power.tcl 2>&1 | tee $(POWER_DIR)/idle_power.log

model:
	$(MAKE) -C model

# Clock tree, routing and the final views
-include flow/backend.mk

# Own checks of scan, reset and the targets that sign-off does not measure
-include scripts/checks.mk

# ECO 1 on the v1.0 routed design
-include eco/eco.mk

# Compact derivative
-include compact/compact.mk

# Full rebuild and sign-off of v1.0, ECO 1 and the compact derivative, outside CI
# Every stage from synthesis to the GDS and the views is rebuilt where its
# inputs changed: v1.0, ECO 1 on v1.0's routed design, and the compact
# layout from its own synthesis. The v1.0 and compact layouts are built side
# by side, since neither reads the other's files; the compact synthesis
# reads only its own copy of ECO 1's patched RTL with the fixes, made first
# with the bench copy that its sign-off reads. The ECO's layout
# is built from v1.0's database alone, so its patched RTL and synthesis,
# which its sign-off reads, are built here too. Idle power runs next,
# because sign-off faults plant its dumps.
# At most two sign-off runs go side by side, four jobs each: each run's own
# process holds about 9 GB, and with three side by side the machine's 47 GB
# ran out and one run was killed. One line of work signs off v1.0 and then
# the compact derivative, with its checks; the other signs off ECO 1, runs
# its checks, and runs v1.0's once v1.0's sign-off has ended (its marker is
# written whether it passed or not), so that no check writes into a level's
# build while that level's sign-off may copy it for its faults.
signoff:
	rm -f build/signoff/full.ended
	$(MAKE) build/eco1/synth/files.f build/eco1/rtl/patched compact-rtl
	$(MAKE) -j 2 views compact-views
	$(MAKE) eco1-views eco1-synth
	$(MAKE) idle-power
	$(MAKE) idle-power-eco1
	$(MAKE) idle-power-compact
	$(MAKE) -j 2 signoff-line-full signoff-line-eco1

signoff-line-full:
	$(MAKE) signoff-full SIGNOFF_JOBS=4; status=$$?; mkdir -p build/signoff; touch build/signoff/full.ended; exit $$status
	$(MAKE) signoff-compact SIGNOFF_JOBS=4
	$(MAKE) -k compact-outline compact-checks

# Every own check runs even where an earlier one failed, and the line fails
# if any did.
signoff-line-eco1:
	$(MAKE) signoff-eco1 SIGNOFF_JOBS=4
	status=0; \
	$(MAKE) -k eco1-checks || status=1; \
	while [ ! -e build/signoff/full.ended ]; do sleep 30; done; \
	$(MAKE) -k checks CHECK_STAGE=final RESET_NETLIST=build/checks/final/nador_l1d.v || status=1; \
	$(MAKE) -k outline ram-hold clock-report hold-classes check-model check-abstract || status=1; \
	exit $$status

# Test command of the README
# The flow slices of release 1.0 and of the compact derivative go side by
# side, since each spends minutes in one early sign-off thread.
ci: bench-mutants bench-eco1 bench-compact gate-check compact-gate-check
	$(MAKE) -j 2 ci-flow compact-ci-flow

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Bench runs, coverage and mutants, as CI runs them
bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

tool-versions:
	$(SYNTHESIS_VERSION); $(LAYOUT_VERSION); $(EQUIVALENCE_VERSION); $(SIMULATOR_VERSION)

clean:
	rm -rf build/synth build/floorplan build/global build/place build/equivalence build/power build/signoff
