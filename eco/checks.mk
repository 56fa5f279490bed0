# Own checks of the ECO 1 layout

ECO1_CHECKS = build/checks/eco1
ECO1_FINAL = build/eco1/final/nador_l1d
ECO1_NETLIST = $(ECO1_CHECKS)/final/nador_l1d.v

.PHONY: eco1-checks eco1-scan-shift eco1-reset-unknown eco1-gate-check eco1-check-floorplan eco1-ram-hold eco1-clock-report \
	eco1-hold-classes eco1-check-model eco1-check-abstract

# The model check runs last, so that a miss there leaves the others run.
eco1-checks: eco1-scan-shift eco1-reset-unknown eco1-gate-check eco1-check-floorplan eco1-ram-hold eco1-clock-report \
	eco1-hold-classes eco1-check-abstract eco1-check-model

# Scan shift and SLVT share
eco1-scan-shift: $(ECO1_FINAL).def $(ECO1_NETLIST)
	$(MAKE) scan-shift slvt-share CHECK_STAGE=eco1/final

# Reset from unknown on the patched RTL and the final netlist
eco1-reset-unknown: build/eco1/rtl/patched $(ECO1_NETLIST)
	$(MAKE) reset-unknown RESET_RTL_ROOT=build/eco1 RESET_NETLIST=$(ECO1_NETLIST) RESET_WORK=$(ECO1_CHECKS)/reset_unknown

# Gate check on the patched RTL
# The list is the bench's own with each design file taken from the patched
# copy, so a file added to the bench's list reaches the ECO run as well.
build/eco1/nador_l1d_gate_tb.f: tb/nador_l1d_gate_tb.f build/eco1/rtl/patched
	sed -E 's#^rtl/(nador_[a-z0-9_]+\.sv)$$#build/eco1/rtl/\1#' $< > $@
	echo "gate list: $$(grep -c '^build/eco1/rtl/' $@) design files from build/eco1/rtl"
	grep -q '^build/eco1/rtl/' $@

eco1-gate-check: build/eco1/nador_l1d_gate_tb.f
	$(MAKE) gate-check GATE_FILES=build/eco1/nador_l1d_gate_tb.f GATE_WORK=$(ECO1_CHECKS)/gate_check

# Floorplan and scan targets on the routed DEF
eco1-check-floorplan: $(ECO1_FINAL).def scripts/check_floorplan.tcl
	mkdir -p $(ECO1_CHECKS)
	FLOORPLAN_DEF=$(ECO1_FINAL).def $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ECO1_CHECKS)/check_floorplan.log
	grep -q "^check_floorplan: PASS" $(ECO1_CHECKS)/check_floorplan.log

# Hold buffers at the RAMs
eco1-ram-hold: $(ECO1_FINAL).def
	$(MAKE) ram-hold RAM_HOLD_STAGE=eco1/final

# Clock report and hold classes
eco1-clock-report: $(ECO1_FINAL).def
	$(MAKE) clock-report CLOCK_DESIGN=$(ECO1_FINAL) CLOCK_WORK=$(ECO1_CHECKS)

eco1-hold-classes: $(ECO1_FINAL).def
	$(MAKE) hold-classes HOLD_DESIGN=$(ECO1_FINAL) HOLD_WORK=$(ECO1_CHECKS)

# Timing models against the routed block
eco1-check-model: $(ECO1_FINAL)_slow.lib $(ECO1_FINAL)_typical.lib $(ECO1_FINAL)_fast.lib
	$(MAKE) check-model MODEL_DESIGN=$(ECO1_FINAL) MODEL_VIEWS=build/eco1/final MODEL_WORK=$(ECO1_CHECKS)/model

# Abstract against the floorplan and the v1.0 abstract
# The ECO leaves the pins and the die alone, so the integration views of
# v1.0 must still fit the block.
eco1-check-abstract: $(ECO1_FINAL).def
	$(MAKE) check-abstract ABSTRACT_LEF=$(ECO1_FINAL).lef ABSTRACT_DEF=$(ECO1_FINAL).def \
		ABSTRACT_LOG=$(ECO1_CHECKS)/check_abstract.log ABSTRACT_REFERENCE=build/final/nador_l1d.lef
