# ECO 1: idle bus gating on the v1.0 routed design

.PHONY: bench-eco1 eco1-equivalence eco1-unit-picture eco1-rtl eco1-synth eco1-layout eco1-final eco1-views idle-power-eco1 signoff-eco1 eco1-checks

ECO1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/nador_l1d_eco1.json"))["files"]))' 2>/dev/null)

# Patched copy of the RTL
eco1-rtl: build/eco1/rtl/patched

build/eco1/rtl/patched: $(RTL_FILES) eco/nador_l1d_eco1.patch
	rm -rf build/eco1/rtl
	mkdir -p build/eco1
	cp -r rtl build/eco1/rtl
	patch -d build/eco1/rtl -p1 --no-backup-if-mismatch < eco/nador_l1d_eco1.patch
	touch $@

# Synthesis of the patched copy
eco1-synth: build/eco1/synth/nador_l1d.v

build/eco1/synth/files.f: eco/nador_l1d_eco1.json build/eco1/rtl/patched
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(f for f in json.load(open("eco/nador_l1d_eco1.json"))["files"] if not f.startswith("rtl/macros/")))' > $@

build/eco1/synth/nador_l1d.v: build/eco1/synth/files.f build/eco1/rtl/patched tools/synth.tcl constraints/nador_l1d.sdc
	rm -rf build/eco1/synth/stages build/eco1/synth/hints
	$(SYNTHESIZE) build/eco1/synth build/eco1/synth/files.f 2>&1 | tee build/eco1/synth/synth.log
	$(CHECK_STAGE_LOG) build/eco1/synth/synth.log

# Gates and enable buffers on the v1.0 routed design
eco1-layout: build/eco1/layout/nador_l1d.odb

build/eco1/layout/nador_l1d.odb: build/final/nador_l1d.def eco/eco1.tcl $(FLOW_COMMON) \
		flow/eco_corners.tcl flow/eco_timing.tcl flow/one_corner.tcl tools/eco_hooks.tcl
	mkdir -p $(@D)
	$(BACKEND_LAYOUT) eco/eco1.tcl 2>&1 | tee build/eco1/layout/eco1.log
	$(CHECK_STAGE_LOG) build/eco1/layout/eco1.log build/eco1/layout/timing_*.log

# Routed DEF, netlist, parasitics, constraints and abstract
eco1-final: build/eco1/final/nador_l1d.def

build/eco1/final/nador_l1d.def: build/eco1/layout/nador_l1d.odb flow/views.tcl constraints/nador_l1d.sdc eco/final.tcl eco/view_header.tcl
	mkdir -p $(@D)
	$(BACKEND_LAYOUT) eco/final.tcl 2>&1 | tee build/eco1/final/final.log
	$(CHECK_STAGE_LOG) build/eco1/final/final.log

build/eco1/final/nador_l1d.gds: build/eco1/final/nador_l1d.def flow/gds.py
	$(STREAM_PYTHON) flow/gds.py build/eco1/final/nador_l1d.def $@ 2>&1 | tee build/eco1/final/gds.log

build/eco1/final/nador_l1d_%.lib: build/eco1/final/nador_l1d.def eco/timing_model.tcl flow/one_corner.tcl constraints/nador_l1d.sdc \
		eco/view_header.tcl tools/view_hooks.tcl
	MODEL_CORNER=$* $(BACKEND_LAYOUT) eco/timing_model.tcl 2>&1 | tee build/eco1/final/model_$*.log
	$(CHECK_STAGE_LOG) build/eco1/final/model_$*.log

# Hand-off views of ECO 1
eco1-views: build/eco1/final/nador_l1d.gds build/eco1/final/nador_l1d_slow.lib build/eco1/final/nador_l1d_typical.lib \
		build/eco1/final/nador_l1d_fast.lib

# Idle power of the ECO 1 layout, judged as its specification states
idle-power-eco1: build/eco1/final/nador_l1d.def
	$(MAKE) idle-power POWER_DESIGN=build/eco1/final/nador_l1d POWER_DIR=build/eco1/power POWER_LEVEL=nador_l1d_eco1

# Sign-off of ECO 1
# Its design is the patched RTL and its files.synth that copy's synthesis.
signoff-eco1: eco1-views eco1-synth
	signoff run signoff/nador_l1d_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/eco1

# Bench runs on the patched RTL, as CI runs them
bench-eco1: build/eco1/rtl/patched
	signoff run signoff/nador_l1d_eco1.toml --only lock,design,bench --out build/signoff/eco1-bench

# Equivalence of the patched RTL with its synthesis
# Sign-off's equiv check proves the final netlist against this synthesis.
# The final netlist is not compared with the synthesis here register by
# register, because synthesis left the AND gates out wherever an entry's
# clock gate already holds the data, so those data pins differ while the
# gate is closed.
eco1-equivalence: build/eco1/equivalence/passed

build/eco1/equivalence/passed: build/eco1/synth/nador_l1d.v build/eco1/synth/files.f
	$(PROVE_ECO_EQUIVALENCE) build/eco1/synth/files.f build/eco1/synth/nador_l1d.v build/eco1/synth/hints build/eco1/equivalence/run
	touch $@

# Own checks of the ECO 1 layout
include eco/checks.mk

# Picture of the units, with the ECO's gates in a colour of their own
eco1-unit-picture: build/eco1/final/nador_l1d_units.png

build/eco1/final/nador_l1d_units.png: build/eco1/final/nador_l1d.def flow/unit_picture.py
	python3 flow/unit_picture.py build/eco1/final/nador_l1d.def $@ 2>&1 | tee build/eco1/final/unit_picture.log
