# hand-off views
# Every view comes from the routed layout of the finish stage. Timing views
# are written one corner a session, in func, capture and shift mode.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func capture shift
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .v .spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SHIFT_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib)
HANDOFF_CAPTURE_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_capture_$(corner).lib)
CAPTURE_SDC := constraints/capture.sdc
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_LIMITS := $(HANDOFF_DIR)/$(TOP).limits.toml
HANDOFF_CHAINS := $(HANDOFF_DIR)/$(TOP)_scan_chains.json
HANDOFF_SCRIPTS := flow/handoff.tcl flow/settings.tcl flow/libraries.tcl
TOP_RTL := rtl/$(TOP).sv
LIBERTY_CHECK = $(PYTHON) scripts/check_liberty.py --rtl $(TOP_RTL) --top $(TOP) --read-back "$(PNR)"

.PHONY: handoff handoff-case vt-share vt-share-case

handoff: $(HANDOFF_COPIES) $(HANDOFF_LEF) $(HANDOFF_SDC) $(HANDOFF_LIBERTY) $(HANDOFF_CAPTURE_LIBERTY) $(HANDOFF_SHIFT_LIBERTY) \
  $(HANDOFF_LIMITS) $(HANDOFF_CHAINS)
	$(LIBERTY_CHECK) $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
	$(LIBERTY_CHECK) $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/$(TOP)_capture_$(corner).lib)
	$(LIBERTY_CHECK) --chains $(HANDOFF_CHAINS) $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib)

$(HANDOFF_COPIES): $(HANDOFF_DIR)/$(TOP).%: $(PNR_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $(PNR_DIR)/final.$* $@

$(HANDOFF_LIMITS): signoff/$(TOP).limits.toml
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# chain order from scan_in to scan_out, traced on the final netlist
$(HANDOFF_CHAINS): $(PNR_DIR)/final.gds scripts/scan_chains.py
	$(call trace_chains,$(HANDOFF_WORK)/chains,$(PNR_DIR)/final.v)
	cp $(HANDOFF_WORK)/chains/chains.json $@

$(HANDOFF_LEF): $(PNR_DIR)/final.gds $(HANDOFF_SCRIPTS) scripts/lef_pin_order.py $(TOP_RTL)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_VIEW=abstract HANDOFF_OUTPUT=$(HANDOFF_WORK)/$(TOP)_tool_order.lef \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || (tail -30 $(HANDOFF_WORK)/abstract.log; exit 1)
	$(PYTHON) scripts/lef_pin_order.py $(HANDOFF_WORK)/$(TOP)_tool_order.lef --rtl $(TOP_RTL) --top $(TOP) -o $@

# The constraints by mode are written out whole, each port budget against the
# register that the slow corner puts nearest the mean clock arrival. At FF the
# project's constraints pick their own register, so hold there can read a few
# picoseconds apart.
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(PNR_DIR)/final.gds $(HANDOFF_SCRIPTS) $(wildcard constraints/*.sdc)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_VIEW=sdc HANDOFF_CORNER=SS HANDOFF_SDC=constraints/$*.sdc HANDOFF_OUTPUT=$@ \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$*.log 2>&1 || (tail -30 $(HANDOFF_WORK)/$*.log; exit 1)

$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/$(TOP)_%.lib: $(PNR_DIR)/final.gds $(HANDOFF_SCRIPTS) $(wildcard constraints/*.sdc)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_VIEW=liberty HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_SDC=$(FUNC_SDC) HANDOFF_OUTPUT=$@ \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$*.log 2>&1 || (tail -30 $(HANDOFF_WORK)/$*.log; exit 1)

# the capture views are the func views with test_mode high, for the
# integrator's at-speed capture timing
$(HANDOFF_CAPTURE_LIBERTY): $(HANDOFF_DIR)/$(TOP)_capture_%.lib: $(PNR_DIR)/final.gds $(HANDOFF_SCRIPTS) $(wildcard constraints/*.sdc)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_VIEW=liberty HANDOFF_MODE=capture HANDOFF_CORNER=$* HANDOFF_SDC=$(CAPTURE_SDC) HANDOFF_OUTPUT=$@ \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/capture_$*.log 2>&1 || (tail -30 $(HANDOFF_WORK)/capture_$*.log; exit 1)

# the shift views time the scan ports against the scan clock of each chain's
# group, for the integrator's shift timing
$(HANDOFF_SHIFT_LIBERTY): $(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(PNR_DIR)/final.gds $(HANDOFF_SCRIPTS) $(wildcard constraints/*.sdc)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_VIEW=liberty HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_SDC=$(SHIFT_SDC) HANDOFF_OUTPUT=$@ \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/shift_$*.log 2>&1 || (tail -30 $(HANDOFF_WORK)/shift_$*.log; exit 1)

# Each broken copy of the views must be refused for its own fault.
HANDOFF_CASES := $(HANDOFF_DIR)/cases

handoff-case: $(HANDOFF_LIBERTY) $(HANDOFF_SHIFT_LIBERTY) $(HANDOFF_LEF) $(HANDOFF_CHAINS)
	rm -rf $(HANDOFF_CASES)
	$(PYTHON) tests/cases/break_handoff_views.py --views $(HANDOFF_DIR) --abstract $(HANDOFF_WORK)/$(TOP)_tool_order.lef \
	  --top $(TOP) --output $(HANDOFF_CASES)
	! $(PYTHON) scripts/lef_pin_order.py $(HANDOFF_CASES)/missing_pin.lef --rtl $(TOP_RTL) --top $(TOP) \
	  -o $(HANDOFF_CASES)/missing_pin_ordered.lef > $(HANDOFF_CASES)/missing_pin_lef.log
	grep '^FAIL port pkt_valid has no pin' $(HANDOFF_CASES)/missing_pin_lef.log
	for fault in missing_pin missing_hold slow_fast_view truncated; do \
	  ! $(LIBERTY_CHECK) $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_CASES)/$$fault/$(TOP)_$(corner).lib) \
	    > $(HANDOFF_CASES)/$$fault.log || { echo "$$fault views were accepted"; exit 1; }; done
	grep '^FAIL FF pin pkt_valid: missing' $(HANDOFF_CASES)/missing_pin.log
	grep '^FAIL TT arcs gin_valid: no hold_rising arc to core_clk' $(HANDOFF_CASES)/missing_hold.log
	grep '^FAIL FF faster than TT' $(HANDOFF_CASES)/slow_fast_view.log
	grep '^FAIL SS parse' $(HANDOFF_CASES)/truncated.log
	! $(LIBERTY_CHECK) --chains $(HANDOFF_CHAINS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_CASES)/shift_wrong_clock/$(TOP)_shift_$(corner).lib) \
	  > $(HANDOFF_CASES)/shift_wrong_clock.log || { echo "shift_wrong_clock views were accepted"; exit 1; }
	grep '^FAIL TT arcs scan_in\[5\]: no hold_rising, setup_rising arc to scan_clk1' $(HANDOFF_CASES)/shift_wrong_clock.log

# SLVT share of the logic cells
VT_NETLIST ?= $(PNR_DIR)/final.v
VT_DIR ?= build/vtshare
VT_SHARE = $(PYTHON) scripts/vt_share.py --platform $(PLATFORM_DIR) --design design.json

vt-share:
	mkdir -p $(VT_DIR)
	$(VT_SHARE) --report $(VT_DIR)/vt_share.rpt $(VT_NETLIST)

# the small netlists under tests/cases must be refused
vt-share-case:
	mkdir -p $(VT_DIR)
	for netlist in over_limit unknown_cell empty; do \
	  ! $(VT_SHARE) tests/cases/vt_share/$$netlist.v > $(VT_DIR)/$$netlist.log \
	  || { echo "$$netlist.v was accepted"; exit 1; }; done
	grep '^FAIL SLVT share' $(VT_DIR)/over_limit.log
	grep '^FAIL cell' $(VT_DIR)/unknown_cell.log
	grep '^FAIL check did not run' $(VT_DIR)/empty.log
