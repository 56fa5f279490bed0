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

.PHONY: checks scan-shift reset-unknown slvt-share outline ram-hold clock-report hold-classes gate-check check-model check-abstract

checks: scan-shift reset-unknown slvt-share gate-check

# Scan shift through every chain
scan-shift: $(CHECK_LAYOUT) $(CHECK_NETLIST)
	mkdir -p build/checks/$(CHECK_STAGE)/scan_shift
	SIMULATE_CHECK=$(SIMULATE_CHECK) python3 scripts/scan_shift/scan_shift.py --netlist $(CHECK_NETLIST) \
		--work build/checks/$(CHECK_STAGE)/scan_shift 2>&1 | tee build/checks/$(CHECK_STAGE)/scan_shift/scan_shift.log

# Known control outputs after reset, on the RTL and a netlist
RESET_NETLIST ?= build/synth/nador_l1d.v

reset-unknown: $(RESET_NETLIST)
	mkdir -p build/checks/reset_unknown
	SIMULATE_CHECK=$(SIMULATE_CHECK) python3 scripts/reset_unknown.py --work build/checks/reset_unknown/rtl \
		2>&1 | tee build/checks/reset_unknown/rtl.log
	SIMULATE_CHECK=$(SIMULATE_CHECK) python3 scripts/reset_unknown.py --netlist $(RESET_NETLIST) \
		--work build/checks/reset_unknown/netlist 2>&1 | tee build/checks/reset_unknown/netlist.log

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

clock-report: $(CLOCK_DESIGN).odb scripts/clock_report.tcl flow/one_corner.tcl
	mkdir -p build/checks
	for corner in slow typical fast; do \
		CLOCK_CORNER=$$corner CLOCK_DESIGN=$(CLOCK_DESIGN) $(LAYOUT) scripts/clock_report.tcl 2>&1 \
			| tee build/checks/clock_$$corner.log || exit 1; \
		grep -q "^clock_report: RAM clocks" build/checks/clock_$$corner.log || exit 1; \
	done

# Hold buffers by class at the fast corner
HOLD_DESIGN ?= build/final/nador_l1d

hold-classes: $(HOLD_DESIGN).odb scripts/hold_classes.tcl flow/one_corner.tcl
	mkdir -p build/checks
	HOLD_CORNER=fast HOLD_DESIGN=$(HOLD_DESIGN) $(LAYOUT) scripts/hold_classes.tcl 2>&1 | tee build/checks/hold_classes.log
	grep -q "^hold_classes: .* hold buffers in .* chains" build/checks/hold_classes.log

# Timing models against the routed block, one corner a session
# The views are checked as they stand in build/final, which make views
# writes. The three corners run side by side, one thread each.
check-model: scripts/check_model.py scripts/model_check/block_timing.tcl scripts/model_check/model_timing.tcl
	mkdir -p build/checks/model
	python3 scripts/check_model.py --design build/final/nador_l1d --models build/final --work build/checks/model \
		--openroad "$(OPENROAD)" 2>&1 | tee build/checks/model/check_model.log

# Abstract against the floorplan and the routed die
check-abstract: scripts/check_abstract.py
	mkdir -p build/checks
	python3 scripts/check_abstract.py --lef build/final/nador_l1d.lef --def build/final/nador_l1d.def 2>&1 \
		| tee build/checks/check_abstract.log

# Unit clock gates closed in idle and open with work, in every bench run
# The check reaches inside the design, which the sign-off bench must not, so
# it runs the bench from a top of its own.
gate-check:
	mkdir -p build/checks/gate_check
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > build/checks/gate_check/runs.txt
	index=0; while read -r plusargs; do \
		index=$$((index + 1)); \
		echo "gate_check: run $$index, $$plusargs"; \
		$(SIMULATE_CHECK) rtl tb/nador_l1d_gate_tb.f nador_l1d_gate_tb 1 $$plusargs > build/checks/gate_check/run$$index.log 2>&1 \
			|| { tail -5 build/checks/gate_check/run$$index.log; echo "gate_check: FAIL in run $$index"; exit 1; }; \
		grep -q "^BENCH PASS" build/checks/gate_check/run$$index.log || { echo "gate_check: no BENCH PASS in run $$index"; exit 1; }; \
	done < build/checks/gate_check/runs.txt; \
	[ $$index -gt 0 ] || { echo "gate_check: no bench runs in design.json"; exit 1; }; \
	echo "gate_check: PASS, $$index runs"
