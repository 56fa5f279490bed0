# Compact derivative: release 1.1's RTL with its fixes, in a smaller outline

COMPACT = build/compact
COMPACT_DESIGN = compact/nador_l1d_compact.json
COMPACT_LAYOUT_ENV = FLOW_BUILD=$(COMPACT) FLOW_SETTINGS=compact/settings.tcl
COMPACT_SETTINGS = compact/settings.tcl flow/views.tcl constraints/nador_l1d.sdc

.PHONY: compact-rtl compact-synth compact-floorplan compact-global compact-place compact-cts compact-route compact-eco compact-final \
	compact-views compact-outline compact-picture compact-route-picture compact-unit-picture compact-early compact-congestion-map \
	compact-check-floorplan compact-ci-flow idle-power-compact signoff-compact bench-compact

# Release 1.1's RTL with the fixes, and the bench with their tests
# The fixes and their tests are patches on copies, since release 1.0's RTL
# and bench are frozen and release 1.1's RTL is itself a patched copy.
compact-rtl: $(COMPACT)/rtl/patched $(COMPACT)/tb/patched

$(COMPACT)/rtl/patched: build/eco1/rtl/patched compact/nador_l1d_fixes.patch
	rm -rf $(COMPACT)/rtl
	mkdir -p $(COMPACT)
	cp -r build/eco1/rtl $(COMPACT)/rtl
	rm $(COMPACT)/rtl/patched
	patch -d $(COMPACT)/rtl -p1 --no-backup-if-mismatch < compact/nador_l1d_fixes.patch
	touch $@

$(COMPACT)/tb/patched: $(BENCH_FILES) compact/nador_l1d_fixes_tb.patch
	rm -rf $(COMPACT)/tb
	mkdir -p $(COMPACT)
	cp -r tb $(COMPACT)/tb
	patch -d $(COMPACT)/tb -p1 --no-backup-if-mismatch < compact/nador_l1d_fixes_tb.patch
	touch $@

# Bench runs on the fixed RTL, with coverage and mutants, as CI runs them
bench-compact: $(COMPACT)/rtl/patched $(COMPACT)/tb/patched
	signoff run signoff/nador_l1d_compact.toml --only lock,design,bench,coverage,mutants --out build/signoff/compact-bench

# Synthesis of the fixed RTL, with the idle bus gates kept
compact-synth: $(COMPACT)/synth/nador_l1d.v

$(COMPACT)/synth/files.f: $(COMPACT_DESIGN) $(COMPACT)/rtl/patched
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(f for f in json.load(open("$(COMPACT_DESIGN)"))["files"] if not f.startswith("rtl/macros/")))' > $@

$(COMPACT)/synth/nador_l1d.v: $(COMPACT)/synth/files.f $(COMPACT)/rtl/patched tools/synth.tcl constraints/nador_l1d.sdc
	rm -rf $(COMPACT)/synth/stages $(COMPACT)/synth/hints
	mkdir -p $(@D)
	SYNTH_KEEP_BUS_GATES=1 $(SYNTHESIZE) $(COMPACT)/synth $(COMPACT)/synth/files.f 2>&1 | tee $(COMPACT)/synth/synth.log
	$(CHECK_STAGE_LOG) $(COMPACT)/synth/synth.log

# Floorplan, macros, pins, taps, scan flops and power grid
compact-floorplan: $(COMPACT)/floorplan/nador_l1d.odb

$(COMPACT)/floorplan/nador_l1d.odb: $(COMPACT)/synth/nador_l1d.v $(COMPACT_SETTINGS) compact/floorplan.tcl flow/macros.tcl \
		flow/pins.tcl flow/scan_swap.tcl flow/power.tcl flow/checks.tcl
	mkdir -p $(@D)
	$(COMPACT_LAYOUT_ENV) $(LAYOUT) compact/floorplan.tcl 2>&1 | tee $(COMPACT)/floorplan/floorplan.log
	$(CHECK_STAGE_LOG) $(COMPACT)/floorplan/floorplan.log

# Content of the floorplan at nearby core heights
compact-outline: $(COMPACT)/floorplan/nador_l1d.odb scripts/outline.tcl
	OUTLINE_DEF=$(COMPACT)/floorplan/nador_l1d.def OUTLINE_TARGET=65 $(OPENROAD) scripts/outline.tcl 2>&1 \
		| tee $(COMPACT)/floorplan/outline.log

# Global placement and scan stitching
compact-global: $(COMPACT)/global/nador_l1d.odb

$(COMPACT)/global/nador_l1d.odb: $(COMPACT)/floorplan/nador_l1d.odb $(COMPACT_SETTINGS) flow/global_place.tcl \
		flow/scan_stitch.tcl flow/checks.tcl
	mkdir -p $(@D)
	$(COMPACT_LAYOUT_ENV) $(LAYOUT) flow/global_place.tcl 2>&1 | tee $(COMPACT)/global/global_place.log
	$(CHECK_STAGE_LOG) $(COMPACT)/global/global_place.log

# Repair, detailed placement and timing at the slow corner
compact-place: $(COMPACT)/place/nador_l1d.odb

$(COMPACT)/place/nador_l1d.odb: $(COMPACT)/global/nador_l1d.odb $(COMPACT_SETTINGS) flow/detail_place.tcl
	mkdir -p $(@D)
	$(COMPACT_LAYOUT_ENV) $(LAYOUT) flow/detail_place.tcl 2>&1 | tee $(COMPACT)/place/detail_place.log
	$(CHECK_STAGE_LOG) $(COMPACT)/place/detail_place.log
	python3 scripts/path_summary.py $(COMPACT)/place/timing_paths.rpt > $(COMPACT)/place/paths.txt

# Clock tree, then repair at both corners
compact-cts: $(COMPACT)/cts/nador_l1d.odb

$(COMPACT)/cts/nador_l1d.odb: $(COMPACT)/place/nador_l1d.odb $(COMPACT_SETTINGS) flow/corners.tcl flow/cts.tcl
	mkdir -p $(@D)
	$(COMPACT_LAYOUT_ENV) $(BACKEND_LAYOUT) flow/cts.tcl 2>&1 | tee $(COMPACT)/cts/cts.log
	$(CHECK_STAGE_LOG) $(COMPACT)/cts/cts.log

# Global and detailed routing, fill
compact-route: $(COMPACT)/route/nador_l1d.odb

$(COMPACT)/route/nador_l1d.odb: $(COMPACT)/cts/nador_l1d.odb $(COMPACT_SETTINGS) flow/corners.tcl flow/route.tcl \
		flow/gate_taps.tcl flow/scan_order.tcl tools/route_hooks.tcl
	mkdir -p $(@D)
	$(COMPACT_LAYOUT_ENV) $(BACKEND_LAYOUT) flow/route.tcl 2>&1 | tee $(COMPACT)/route/route.log
	$(CHECK_STAGE_LOG) $(COMPACT)/route/route.log

# Timing ECO on the routed design
compact-eco: $(COMPACT)/eco/nador_l1d.odb

$(COMPACT)/eco/nador_l1d.odb: $(COMPACT)/route/nador_l1d.odb $(COMPACT_SETTINGS) flow/one_corner.tcl flow/eco_corners.tcl \
		flow/eco_timing.tcl flow/eco.tcl flow/reference_parasitics.tcl tools/eco_hooks.tcl
	mkdir -p $(@D)
	$(COMPACT_LAYOUT_ENV) $(BACKEND_LAYOUT) flow/eco.tcl 2>&1 | tee $(COMPACT)/eco/eco.log
	$(CHECK_STAGE_LOG) $(COMPACT)/eco/eco.log $(COMPACT)/eco/timing_*.log

# Routed DEF, netlist, parasitics, constraints and abstract
compact-final: $(COMPACT)/final/nador_l1d.def

$(COMPACT)/final/nador_l1d.def: $(COMPACT)/eco/nador_l1d.odb $(COMPACT_SETTINGS) flow/final.tcl flow/view_header.tcl
	mkdir -p $(@D)
	$(COMPACT_LAYOUT_ENV) $(BACKEND_LAYOUT) flow/final.tcl 2>&1 | tee $(COMPACT)/final/final.log
	$(CHECK_STAGE_LOG) $(COMPACT)/final/final.log

# The final stage writes the database with the DEF
$(COMPACT)/final/nador_l1d.odb: $(COMPACT)/final/nador_l1d.def

$(COMPACT)/final/nador_l1d.gds: $(COMPACT)/final/nador_l1d.def flow/gds.py
	$(STREAM_PYTHON) flow/gds.py $(COMPACT)/final/nador_l1d.def $@ 2>&1 | tee $(COMPACT)/final/gds.log

# Timing models, one corner a session
$(COMPACT)/final/nador_l1d_%.lib: $(COMPACT)/final/nador_l1d.def $(COMPACT_SETTINGS) flow/timing_model.tcl flow/one_corner.tcl \
		flow/view_header.tcl tools/view_hooks.tcl
	MODEL_CORNER=$* $(COMPACT_LAYOUT_ENV) $(BACKEND_LAYOUT) flow/timing_model.tcl 2>&1 | tee $(COMPACT)/final/model_$*.log
	$(CHECK_STAGE_LOG) $(COMPACT)/final/model_$*.log

# Hand-off views of the derivative
compact-views: $(COMPACT)/final/nador_l1d.gds $(COMPACT)/final/nador_l1d_slow.lib $(COMPACT)/final/nador_l1d_typical.lib \
	$(COMPACT)/final/nador_l1d_fast.lib

# Pictures of the placed and the routed layout, and of the units
compact-picture: $(COMPACT)/place/nador_l1d.png

$(COMPACT)/place/nador_l1d.png: $(COMPACT)/place/nador_l1d.odb flow/picture.tcl
	PICTURE_DEF=$(COMPACT)/place/nador_l1d.def PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl > $(COMPACT)/place/picture.log 2>&1
	convert $@ -colors 16 PNG8:$@

compact-route-picture: $(COMPACT)/final/nador_l1d.png

$(COMPACT)/final/nador_l1d.png: $(COMPACT)/final/nador_l1d.def flow/route_picture.tcl flow/views.tcl
	PICTURE_DEF=$(COMPACT)/final/nador_l1d.def PICTURE_PNG=$@ $(OPENROAD) flow/route_picture.tcl > $(COMPACT)/final/picture.log 2>&1
	convert $@ -colors 16 PNG8:$@

compact-unit-picture: $(COMPACT)/final/nador_l1d_units.png

$(COMPACT)/final/nador_l1d_units.png: $(COMPACT)/final/nador_l1d.def flow/unit_picture.py
	python3 flow/unit_picture.py $(COMPACT)/final/nador_l1d.def $@ 2>&1 | tee $(COMPACT)/final/unit_picture.log

# Congestion map of the global route at the start of the routing stage
compact-congestion-map: $(COMPACT)/route/congestion_map.png

$(COMPACT)/route/congestion_map.png: $(COMPACT)/cts/nador_l1d.odb scripts/route_guides.tcl scripts/congestion_map.py
	mkdir -p $(@D)
	GUIDES_DB=$(COMPACT)/cts/nador_l1d.odb GUIDES_FILE=$(COMPACT)/route/start.guide $(COMPACT_LAYOUT_ENV) $(LAYOUT) \
		scripts/route_guides.tcl 2>&1 | tee $(COMPACT)/route/route_guides.log
	python3 scripts/congestion_map.py $(COMPACT)/route/start.guide $(COMPACT)/cts/nador_l1d.def $@ 2>&1 \
		| tee $(COMPACT)/route/congestion_map.log

# Constraints and taps before routing
compact-early: $(COMPACT)/place/nador_l1d.odb
	signoff run signoff/nador_l1d_compact.toml --early $(COMPACT)/place/nador_l1d.def --out build/signoff/compact-early

# Floorplan and scan targets of the compact outline
COMPACT_FLOORPLAN_ENV = FLOORPLAN_UTILIZATION=65 FLOORPLAN_CHANNEL=7.5 FLOORPLAN_MAX_DIE=35800

compact-check-floorplan: $(COMPACT)/place/nador_l1d.odb scripts/check_floorplan.tcl
	FLOORPLAN_DEF=$(COMPACT)/place/nador_l1d.def $(COMPACT_FLOORPLAN_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
		| tee $(COMPACT)/place/check_floorplan.log
	grep -q "^check_floorplan: PASS" $(COMPACT)/place/check_floorplan.log

# Flow slice for CI
compact-ci-flow: compact-place compact-early compact-check-floorplan

# Idle power of the compact layout
idle-power-compact: $(COMPACT)/final/nador_l1d.def
	$(MAKE) idle-power POWER_DESIGN=$(COMPACT)/final/nador_l1d POWER_DIR=$(COMPACT)/power POWER_LEVEL=nador_l1d_compact

# Sign-off of the derivative
signoff-compact: compact-views compact-rtl $(COMPACT)/synth/nador_l1d.v
	signoff run signoff/nador_l1d_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/compact

# Own checks of the compact layout
include compact/checks.mk
