# Own checks

include tools/checks.mk

# Stage whose netlist and DEF the checks read
# Stages after placement leave a DEF alone, so their netlist is written from it.
CHECK_STAGE ?= place
CHECK_DEF ?= build/$(CHECK_STAGE)/nador_l1d.def
ifeq ($(CHECK_STAGE),place)
CHECK_NETLIST ?= build/place/nador_l1d.v
CHECK_LAYOUT = build/place/nador_l1d.odb
else
CHECK_NETLIST ?= build/checks/$(CHECK_STAGE)/nador_l1d.v
CHECK_LAYOUT = $(CHECK_DEF)
endif

build/checks/%/nador_l1d.v: build/%/nador_l1d.def scripts/scan_shift/def_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_VERILOG=$@ $(OPENROAD) scripts/scan_shift/def_netlist.tcl 2>&1 | tee $(@D)/def_netlist.log

.PHONY: checks scan-shift reset-unknown slvt-share outline ram-hold clock-report hold-classes gate-check check-model check-abstract model-derate-probe

checks: scan-shift reset-unknown slvt-share gate-check

# Scan shift through every chain
scan-shift: $(CHECK_LAYOUT) $(CHECK_NETLIST)
	mkdir -p build/checks/$(CHECK_STAGE)/scan_shift
	SIMULATE_CHECK=$(SIMULATE_CHECK) python3 scripts/scan_shift/scan_shift.py --netlist $(CHECK_NETLIST) \
		--work build/checks/$(CHECK_STAGE)/scan_shift 2>&1 | tee build/checks/$(CHECK_STAGE)/scan_shift/scan_shift.log

# Known control outputs after reset, on the RTL and a netlist
# An empty RESET_RTL_ROOT reads the RTL of this checkout.
RESET_NETLIST ?= build/synth/nador_l1d.v
RESET_RTL_ROOT ?=
RESET_WORK ?= build/checks/reset_unknown

reset-unknown: $(RESET_NETLIST)
	mkdir -p $(RESET_WORK)
	SIMULATE_CHECK=$(SIMULATE_CHECK) python3 scripts/reset_unknown.py --work $(RESET_WORK)/rtl \
		$(if $(RESET_RTL_ROOT),--rtl-root $(RESET_RTL_ROOT)) 2>&1 | tee $(RESET_WORK)/rtl.log
	SIMULATE_CHECK=$(SIMULATE_CHECK) python3 scripts/reset_unknown.py --netlist $(RESET_NETLIST) \
		--work $(RESET_WORK)/netlist 2>&1 | tee $(RESET_WORK)/netlist.log

# SLVT share of the placed or routed cells
slvt-share: $(CHECK_LAYOUT)
	mkdir -p build/checks/$(CHECK_STAGE)
	python3 scripts/slvt_share.py $(CHECK_DEF) 2>&1 | tee build/checks/$(CHECK_STAGE)/slvt_share.log

# Utilization of the floorplan's netlist at nearby core heights
outline: build/floorplan/nador_l1d.odb scripts/outline.tcl
	OUTLINE_DEF=build/floorplan/nador_l1d.def $(OPENROAD) scripts/outline.tcl 2>&1 | tee build/floorplan/outline.log

# Hold buffers in front of the RAM inputs of the final layout
# The stage's DEF is written with its database, and the check reads the DEF.
RAM_HOLD_STAGE ?= final
RAM_HOLD_DEF ?= build/$(RAM_HOLD_STAGE)/nador_l1d.def

ram-hold: build/$(RAM_HOLD_STAGE)/nador_l1d.odb scripts/ram_hold.tcl
	mkdir -p build/checks/$(RAM_HOLD_STAGE)
	RAM_HOLD_DEF=$(RAM_HOLD_DEF) $(LAYOUT) scripts/ram_hold.tcl 2>&1 | tee build/checks/$(RAM_HOLD_STAGE)/ram_hold.log

# Clock insertion delay and skew at each corner, one corner a session
CLOCK_DESIGN ?= build/final/nador_l1d
CLOCK_WORK ?= build/checks

clock-report: $(CLOCK_DESIGN).odb scripts/clock_report.tcl flow/one_corner.tcl
	mkdir -p $(CLOCK_WORK)
	for corner in slow typical fast; do \
		CLOCK_CORNER=$$corner CLOCK_DESIGN=$(CLOCK_DESIGN) $(LAYOUT) scripts/clock_report.tcl 2>&1 \
			| tee $(CLOCK_WORK)/clock_$$corner.log || exit 1; \
		grep -q "^clock_report: RAM clocks" $(CLOCK_WORK)/clock_$$corner.log || exit 1; \
	done

# Hold buffers by class at the fast corner
HOLD_DESIGN ?= build/final/nador_l1d
HOLD_WORK ?= build/checks

hold-classes: $(HOLD_DESIGN).odb scripts/hold_classes.tcl flow/one_corner.tcl
	mkdir -p $(HOLD_WORK)
	HOLD_CORNER=fast HOLD_DESIGN=$(HOLD_DESIGN) $(LAYOUT) scripts/hold_classes.tcl 2>&1 | tee $(HOLD_WORK)/hold_classes.log
	grep -q "^hold_classes: .* hold buffers in .* chains" $(HOLD_WORK)/hold_classes.log

# Timing models against the routed block, one corner a session
# The views are checked as they stand in their folder, which make views
# writes for build/final. The three corners run side by side, one thread each.
MODEL_DESIGN ?= build/final/nador_l1d
MODEL_VIEWS ?= build/final
MODEL_WORK ?= build/checks/model

check-model: scripts/check_model.py scripts/model_check/block_timing.tcl scripts/model_check/model_timing.tcl
	mkdir -p $(MODEL_WORK)
	python3 scripts/check_model.py --design $(MODEL_DESIGN) --models $(MODEL_VIEWS) --work $(MODEL_WORK) \
		--openroad "$(OPENROAD)" 2>&1 | tee $(MODEL_WORK)/check_model.log

# Abstract against the floorplan and the routed die
# A reference abstract, when given, must match in size and in every pin.
ABSTRACT_LEF ?= build/final/nador_l1d.lef
ABSTRACT_DEF ?= build/final/nador_l1d.def
ABSTRACT_LOG ?= build/checks/check_abstract.log
ABSTRACT_REFERENCE ?=

check-abstract: scripts/check_abstract.py
	mkdir -p $(patsubst %/,%,$(dir $(ABSTRACT_LOG)))
	python3 scripts/check_abstract.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) \
		$(if $(ABSTRACT_REFERENCE),--reference $(ABSTRACT_REFERENCE)) 2>&1 | tee $(ABSTRACT_LOG)

# Unit clock gates closed in idle and open with work, in every bench run
# The check reaches inside the design, which the sign-off bench must not, so
# it runs the bench from a top of its own.
GATE_FILES ?= tb/nador_l1d_gate_tb.f
GATE_WORK ?= build/checks/gate_check
GATE_DESIGN ?= design.json

gate-check: $(GATE_FILES)
	mkdir -p $(GATE_WORK)
	python3 -c 'import json; print("\n".join(json.load(open("$(GATE_DESIGN)"))["bench"]["plusargs"]))' > $(GATE_WORK)/runs.txt
	index=0; while read -r plusargs; do \
		index=$$((index + 1)); \
		echo "gate_check: run $$index, $$plusargs"; \
		$(SIMULATE_CHECK) rtl $(GATE_FILES) nador_l1d_gate_tb 1 $$plusargs > $(GATE_WORK)/run$$index.log 2>&1 \
			|| { tail -5 $(GATE_WORK)/run$$index.log; echo "gate_check: FAIL in run $$index"; exit 1; }; \
		grep -q "^BENCH PASS" $(GATE_WORK)/run$$index.log || { echo "gate_check: no BENCH PASS in run $$index"; exit 1; }; \
	done < $(GATE_WORK)/runs.txt; \
	[ $$index -gt 0 ] || { echo "gate_check: no bench runs in $(GATE_DESIGN)"; exit 1; }; \
	echo "gate_check: PASS, $$index runs"

# Model hold arcs against the block with and without derates (a report)
# The layout tool writes the views; the model check times the block in the
# open timer.
# PROBE_PATHS="port rise|fall ..." also reports those ports' worst hold paths.
# PROBE_HOOKS=tools/view_hooks.tcl times each gate input on its own in the
# layout tool, as the ECO 1 models are written.
model-derate-probe: scripts/model_check/derate_probe.py scripts/model_check/derate_probe.tcl
	mkdir -p $(MODEL_WORK)
	PROBE_PATHS="$(PROBE_PATHS)" python3 scripts/model_check/derate_probe.py --design $(MODEL_DESIGN) --model $(MODEL_VIEWS)/nador_l1d_slow.lib \
		--work $(MODEL_WORK)/derate_probe --session "$(LAYOUT)" --reference-session "$(OPENROAD)" \
		--session-hooks "$(PROBE_HOOKS)" 2>&1 | tee $(MODEL_WORK)/derate_probe.log
