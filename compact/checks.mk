# Own checks of the compact layout

COMPACT_CHECKS = build/checks/compact
COMPACT_FINAL = $(COMPACT)/final/nador_l1d
COMPACT_NETLIST = $(COMPACT_CHECKS)/final/nador_l1d.v

.PHONY: compact-checks compact-scan-shift compact-reset-unknown compact-gate-check compact-check-floorplan-final \
	compact-ram-hold compact-clock-report compact-hold-classes compact-check-model compact-check-abstract

# The model check runs last, so that a miss there leaves the others run.
compact-checks: compact-scan-shift compact-reset-unknown compact-gate-check compact-check-floorplan-final compact-ram-hold \
	compact-clock-report compact-hold-classes compact-check-abstract compact-check-model

# Scan shift and SLVT share
compact-scan-shift: $(COMPACT_FINAL).def $(COMPACT_NETLIST)
	$(MAKE) scan-shift slvt-share CHECK_STAGE=compact/final

# Reset from unknown on the patched RTL and the final netlist
compact-reset-unknown: $(COMPACT)/rtl/patched $(COMPACT_NETLIST)
	$(MAKE) reset-unknown RESET_RTL_ROOT=$(COMPACT) RESET_NETLIST=$(COMPACT_NETLIST) RESET_WORK=$(COMPACT_CHECKS)/reset_unknown

# Clock gates in idle, on the fixed RTL and its bench
# The list is the bench's own with each design and bench file taken from the
# patched copies, and the runs are the derivative's bench runs.
$(COMPACT)/nador_l1d_gate_tb.f: tb/nador_l1d_gate_tb.f $(COMPACT)/rtl/patched $(COMPACT)/tb/patched
	sed -E -e 's#^rtl/(nador_[a-z0-9_]+\.sv)$$#$(COMPACT)/rtl/\1#' -e 's#^tb/#$(COMPACT)/tb/#' \
		-e 's#^\+incdir\+tb$$#+incdir+$(COMPACT)/tb#' $< > $@
	echo "gate list: $$(grep -c '^$(COMPACT)/rtl/' $@) design files from $(COMPACT)/rtl"
	grep -q '^$(COMPACT)/rtl/' $@
	! grep -q '^tb/\|^rtl/nador' $@

compact-gate-check: $(COMPACT)/nador_l1d_gate_tb.f
	$(MAKE) gate-check GATE_FILES=$(COMPACT)/nador_l1d_gate_tb.f GATE_WORK=$(COMPACT_CHECKS)/gate_check GATE_DESIGN=$(COMPACT_DESIGN)

# Floorplan and scan targets on the routed DEF
compact-check-floorplan-final: $(COMPACT_FINAL).def scripts/check_floorplan.tcl
	mkdir -p $(COMPACT_CHECKS)
	FLOORPLAN_DEF=$(COMPACT_FINAL).def $(COMPACT_FLOORPLAN_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
		| tee $(COMPACT_CHECKS)/check_floorplan.log
	grep -q "^check_floorplan: PASS" $(COMPACT_CHECKS)/check_floorplan.log

# Hold buffers at the RAMs
compact-ram-hold: $(COMPACT_FINAL).def
	$(MAKE) ram-hold RAM_HOLD_STAGE=compact/final

# Clock report and hold classes
compact-clock-report: $(COMPACT_FINAL).def
	$(MAKE) clock-report CLOCK_DESIGN=$(COMPACT_FINAL) CLOCK_WORK=$(COMPACT_CHECKS)

compact-hold-classes: $(COMPACT_FINAL).def
	$(MAKE) hold-classes HOLD_DESIGN=$(COMPACT_FINAL) HOLD_WORK=$(COMPACT_CHECKS)

# Timing models against the routed block
compact-check-model: $(COMPACT_FINAL)_slow.lib $(COMPACT_FINAL)_typical.lib $(COMPACT_FINAL)_fast.lib
	$(MAKE) check-model MODEL_DESIGN=$(COMPACT_FINAL) MODEL_VIEWS=$(COMPACT)/final MODEL_WORK=$(COMPACT_CHECKS)/model

# Abstract against the floorplan
compact-check-abstract: $(COMPACT_FINAL).def
	$(MAKE) check-abstract ABSTRACT_LEF=$(COMPACT_FINAL).lef ABSTRACT_DEF=$(COMPACT_FINAL).def \
		ABSTRACT_LOG=$(COMPACT_CHECKS)/check_abstract.log
