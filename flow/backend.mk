# Clock tree, routing and final views

include tools/backend.mk

BACKEND_COMMON = $(FLOW_COMMON) flow/corners.tcl

.PHONY: cts route eco final gds views signoff-full signoff-timing route-picture

# Clock tree, then repair at both corners
cts: build/cts/nador_l1d.odb

build/cts/nador_l1d.odb: build/place/nador_l1d.odb $(BACKEND_COMMON) flow/cts.tcl
	mkdir -p $(@D)
	$(BACKEND_LAYOUT) flow/cts.tcl 2>&1 | tee build/cts/cts.log
	$(CHECK_STAGE_LOG) build/cts/cts.log

# Global and detailed routing, fill
route: build/route/nador_l1d.odb

build/route/nador_l1d.odb: build/cts/nador_l1d.odb $(BACKEND_COMMON) flow/route.tcl flow/gate_taps.tcl flow/scan_order.tcl tools/route_hooks.tcl
	mkdir -p $(@D)
	$(BACKEND_LAYOUT) flow/route.tcl 2>&1 | tee build/route/route.log
	$(CHECK_STAGE_LOG) build/route/route.log

# Timing ECO on the routed design
# Every corner and mode is timed in a session of its own, whose logs are
# checked too.
eco: build/eco/nador_l1d.odb

build/eco/nador_l1d.odb: build/route/nador_l1d.odb $(FLOW_COMMON) flow/one_corner.tcl flow/eco_corners.tcl \
		flow/eco_timing.tcl flow/eco.tcl tools/eco_hooks.tcl
	mkdir -p $(@D)
	$(BACKEND_LAYOUT) flow/eco.tcl 2>&1 | tee build/eco/eco.log
	$(CHECK_STAGE_LOG) build/eco/eco.log build/eco/timing_*.log

# Routed DEF, netlist, parasitics, constraints and abstract
final: build/final/nador_l1d.def

build/final/nador_l1d.def: build/eco/nador_l1d.odb flow/views.tcl constraints/nador_l1d.sdc flow/final.tcl flow/view_header.tcl
	mkdir -p $(@D)
	$(BACKEND_LAYOUT) flow/final.tcl 2>&1 | tee build/final/final.log
	$(CHECK_STAGE_LOG) build/final/final.log

# Stream
gds: build/final/nador_l1d.gds

build/final/nador_l1d.gds: build/final/nador_l1d.def flow/gds.py
	$(STREAM_PYTHON) flow/gds.py build/final/nador_l1d.def $@ 2>&1 | tee build/final/gds.log

# Timing models, one corner a session
build/final/nador_l1d_%.lib: build/final/nador_l1d.def flow/timing_model.tcl flow/one_corner.tcl constraints/nador_l1d.sdc flow/view_header.tcl
	MODEL_CORNER=$* $(BACKEND_LAYOUT) flow/timing_model.tcl 2>&1 | tee build/final/model_$*.log
	$(CHECK_STAGE_LOG) build/final/model_$*.log

# Hand-off views
views: build/final/nador_l1d.gds build/final/nador_l1d_slow.lib build/final/nador_l1d_typical.lib build/final/nador_l1d_fast.lib

# Routed layout picture
route-picture: build/final/nador_l1d.png

build/final/nador_l1d.png: build/final/nador_l1d.def flow/route_picture.tcl flow/views.tcl
	PICTURE_DEF=build/final/nador_l1d.def PICTURE_PNG=$@ $(OPENROAD) flow/route_picture.tcl > build/final/picture.log 2>&1
	convert $@ -colors 16 PNG8:$@

# Picture of the units, RAMs and pin groups
.PHONY: unit-picture
unit-picture: build/final/nador_l1d_units.png

build/final/nador_l1d_units.png: build/final/nador_l1d.def flow/unit_picture.py
	python3 flow/unit_picture.py build/final/nador_l1d.def $@ 2>&1 | tee build/final/unit_picture.log

# Sign-off of the routed design
# Add SIGNOFF_ARGS=--record to renew runs/signoff.csv after a change that
# moves the main figures.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6

signoff-full: build/final/nador_l1d.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full

signoff-timing: build/final/nador_l1d.def
	signoff run $(SIGNOFF_CONFIG) -j 6 --only slack,electrical --out build/signoff/timing
