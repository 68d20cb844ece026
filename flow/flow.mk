PNR_DIR ?= build/pnr
NETLIST ?= build/synth/onager_dte.v
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

FLOORPLAN_SCRIPTS := $(addprefix flow/,floorplan.tcl settings.tcl libraries.tcl scan_cells.tcl macros.tcl \
  taps.tcl pins.tcl power_grid.tcl bump_sources.tcl scan_swap.tcl)
PLACE_SCRIPTS := $(addprefix flow/,place.tcl settings.tcl libraries.tcl scan_cells.tcl scan_chains.tcl keepouts.tcl port_buffers.tcl)
CTS_SCRIPTS := $(addprefix flow/,cts.tcl cts_repair.tcl scan_hold.tcl settings.tcl libraries.tcl keepouts.tcl port_buffers.tcl)
ROUTE_SCRIPTS := $(addprefix flow/,route.tcl scan_hold.tcl detail_route.tcl settings.tcl libraries.tcl keepouts.tcl)
ECO_SCRIPTS := $(addprefix flow/,eco.tcl scan_hold.tcl detail_route.tcl settings.tcl libraries.tcl keepouts.tcl)
FINISH_SCRIPTS := $(addprefix flow/,finish.tcl shift_timing.tcl stream_gds.py settings.tcl libraries.tcl keepouts.tcl port_buffers.tcl)

# layouts of the cells, merged into the GDS; the fake SRAMs have none
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS := $(foreach flavour,R L SL SRAM,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

export PNR_DIR NETLIST FUNC_SDC SHIFT_SDC PLATFORM_DIR

# A stage is redone when the content of its inputs changes. Each stage has a
# stamp of their digests, which is rewritten only when one of them differs.
STAMP := $(PYTHON) scripts/stamp.py
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
.PHONY: FORCE
FORCE:

.PHONY: floorplan place cts route eco finish picture final-picture check-floorplan check-floorplan-case eco-case

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
eco: $(PNR_DIR)/eco.odb
finish: $(PNR_DIR)/final.gds
picture: $(PNR_DIR)/place.png
final-picture: $(PNR_DIR)/final.png

$(PNR_DIR)/floorplan.inputs: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) $(FLOORPLAN_SCRIPTS)

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.inputs
	mkdir -p $(PNR_DIR)
	$(PNR) flow/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 || (tail -30 $(PNR_DIR)/floorplan.log; exit 1)

$(PNR_DIR)/place.inputs: $(PNR_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(PNR_DIR)/floorplan.odb $(SDC_FILES) $(PLACE_SCRIPTS)

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.inputs
	$(PNR) flow/place.tcl > $(PNR_DIR)/place.log 2>&1 || (tail -30 $(PNR_DIR)/place.log; exit 1)

$(PNR_DIR)/place.def $(PNR_DIR)/place.v: $(PNR_DIR)/place.odb ;

# The scan links are padded for hold in shift at FF, and func timing is then
# repaired at SS and FF, each mode in a session of its own.
$(PNR_DIR)/cts.inputs: $(PNR_DIR)/place.odb FORCE
	@$(STAMP) $@ $(PNR_DIR)/place.odb $(SDC_FILES) $(CTS_SCRIPTS)

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.inputs
	$(PNR) flow/cts.tcl > $(PNR_DIR)/cts.log 2>&1 || (tail -30 $(PNR_DIR)/cts.log; exit 1)
	SCAN_HOLD_STAGE=cts $(PNR) flow/scan_hold.tcl > $(PNR_DIR)/cts_scan_hold.log 2>&1 \
	  || (tail -30 $(PNR_DIR)/cts_scan_hold.log; exit 1)
	$(PNR) flow/cts_repair.tcl > $(PNR_DIR)/cts_repair.log 2>&1 || (tail -30 $(PNR_DIR)/cts_repair.log; exit 1)

$(PNR_DIR)/route.inputs: $(PNR_DIR)/cts.odb FORCE
	@$(STAMP) $@ $(PNR_DIR)/cts.odb $(SDC_FILES) $(ROUTE_SCRIPTS)

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.inputs
	$(PNR) flow/route.tcl > $(PNR_DIR)/route.log 2>&1 || (tail -30 $(PNR_DIR)/route.log; exit 1)
	SCAN_HOLD_STAGE=route $(PNR) flow/scan_hold.tcl > $(PNR_DIR)/route_scan_hold.log 2>&1 \
	  || (tail -30 $(PNR_DIR)/route_scan_hold.log; exit 1)
	DETAIL_ROUTE_PASS=first $(PNR) flow/detail_route.tcl > $(PNR_DIR)/detail_route_first.log 2>&1 \
	  || (tail -30 $(PNR_DIR)/detail_route_first.log; exit 1)
	SCAN_HOLD_STAGE=final $(PNR) flow/scan_hold.tcl > $(PNR_DIR)/final_scan_hold.log 2>&1 \
	  || (tail -30 $(PNR_DIR)/final_scan_hold.log; exit 1)
	DETAIL_ROUTE_PASS=second $(PNR) flow/detail_route.tcl > $(PNR_DIR)/detail_route_second.log 2>&1 \
	  || (tail -30 $(PNR_DIR)/detail_route_second.log; exit 1)

# The ECO repairs func timing on the extracted routes, then tops up the scan
# link padding for hold in shift, and leaves a layout that meets its margins
# as the router wrote it. Arguments: folder, func SDC, shift SDC.
define eco_stage
	rm -f $(1)/eco.odb $(1)/eco_shift.odb
	ECO_DIR=$(1) ECO_SDC=$(2) $(PNR) flow/eco.tcl > $(1)/eco.log 2>&1 || (tail -30 $(1)/eco.log; exit 1)
	ECO_DIR=$(1) SHIFT_SDC=$(3) SCAN_HOLD_STAGE=eco $(PNR) flow/scan_hold.tcl > $(1)/eco_scan_hold.log 2>&1 \
	  || (tail -30 $(1)/eco_scan_hold.log; exit 1)
	if test -f $(1)/eco_shift.odb; then \
	  ECO_DIR=$(1) DETAIL_ROUTE_PASS=eco $(PNR) flow/detail_route.tcl > $(1)/eco_detail_route.log 2>&1 \
	    || { tail -30 $(1)/eco_detail_route.log; exit 1; }; \
	else cp $(1)/eco_func.odb $(1)/eco.odb; fi
endef

$(PNR_DIR)/eco.inputs: $(PNR_DIR)/route.odb FORCE
	@$(STAMP) $@ $(PNR_DIR)/route.odb $(SDC_FILES) $(ECO_SCRIPTS)

$(PNR_DIR)/eco.odb: $(PNR_DIR)/eco.inputs
	$(call eco_stage,$(PNR_DIR),$(FUNC_SDC),$(SHIFT_SDC))

$(PNR_DIR)/finish.inputs: $(PNR_DIR)/eco.odb FORCE
	@$(STAMP) $@ $(PNR_DIR)/eco.odb $(SDC_FILES) $(FINISH_SCRIPTS)

$(PNR_DIR)/final.gds: $(PNR_DIR)/finish.inputs
	$(PNR) flow/finish.tcl > $(PNR_DIR)/finish.log 2>&1 || (tail -30 $(PNR_DIR)/finish.log; exit 1)
	$(PNR) flow/shift_timing.tcl > $(PNR_DIR)/shift_timing.log 2>&1 || (tail -30 $(PNR_DIR)/shift_timing.log; exit 1)
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(PNR_DIR)/final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --allow-empty 'fakeram7_' --output $@

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef: $(PNR_DIR)/final.gds ;

# The router draws no pictures, so the open tool renders the DEF.
$(PNR_DIR)/place.png: $(PNR_DIR)/place.odb flow/picture.tcl
	LAYOUT_DEF=$(PNR_DIR)/place.def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || (tail -30 $(PNR_DIR)/picture.log; exit 1)

$(PNR_DIR)/final.png: $(PNR_DIR)/final.gds flow/picture.tcl
	LAYOUT_DEF=$(PNR_DIR)/final.def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/final_picture.log 2>&1 || (tail -30 $(PNR_DIR)/final_picture.log; exit 1)

# The routed layout against wider clock uncertainty, in func and for hold in
# shift, must be repaired to no violation, and against an uncertainty of a
# fifth of the period the ECO must give up with an error. The repaired layout is filled and streamed, so
# that sign-off can judge it with -D layout=build/eco_case/margin.
ECO_CASE_DIR := build/eco_case

ECO_CASE_SHIFT_SDC := tests/cases/eco_margin/shift.sdc

eco-case: $(PNR_DIR)/route.odb
	rm -rf $(ECO_CASE_DIR)
	mkdir -p $(ECO_CASE_DIR)/margin $(ECO_CASE_DIR)/out_of_reach
	$(call eco_stage,$(ECO_CASE_DIR)/margin,tests/cases/eco_margin/func.sdc,$(ECO_CASE_SHIFT_SDC))
	cat $(ECO_CASE_DIR)/margin/eco.rpt $(ECO_CASE_DIR)/margin/eco_scan_hold.rpt
	grep -E '^before: setup -[0-9.]+ ps, hold -[0-9.]+ ps' $(ECO_CASE_DIR)/margin/eco.rpt
	grep -E '^after: setup [0-9.]+ ps, hold [0-9.]+ ps' $(ECO_CASE_DIR)/margin/eco.rpt
	grep -E '^delay cells added ' $(ECO_CASE_DIR)/margin/eco_scan_hold.rpt
	PNR_DIR=$(ECO_CASE_DIR)/margin $(PNR) flow/finish.tcl > $(ECO_CASE_DIR)/margin/finish.log 2>&1 \
	  || (tail -30 $(ECO_CASE_DIR)/margin/finish.log; exit 1)
	PNR_DIR=$(ECO_CASE_DIR)/margin SHIFT_SDC=$(ECO_CASE_SHIFT_SDC) $(PNR) flow/shift_timing.tcl \
	  > $(ECO_CASE_DIR)/margin/shift_timing.log 2>&1 || (tail -30 $(ECO_CASE_DIR)/margin/shift_timing.log; exit 1)
	cat $(ECO_CASE_DIR)/margin/final_shift_timing.rpt
	test $$(grep -cE '^scan (links \(SI\)|outputs) +[0-9]+ +[0-9.]+ +0$$' $(ECO_CASE_DIR)/margin/final_shift_timing.rpt) -eq 2
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(ECO_CASE_DIR)/margin/final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --allow-empty 'fakeram7_' --output $(ECO_CASE_DIR)/margin/final.gds
	! ECO_DIR=$(ECO_CASE_DIR)/out_of_reach ECO_SDC=tests/cases/eco_out_of_reach/func.sdc \
	  $(PNR) flow/eco.tcl > $(ECO_CASE_DIR)/out_of_reach/eco.log 2>&1
	grep 'the ECO leaves .* setup -' $(ECO_CASE_DIR)/out_of_reach/eco.log

check-floorplan: $(PNR_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/place.def --netlist $(NETLIST) \
	  --settings flow/settings.tcl --platform $(PLATFORM_DIR)

# the bad layout under tests/cases must be refused
check-floorplan-case:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/bad_floorplan/onager_dte.def \
	  --netlist tests/cases/bad_floorplan/onager_dte.v --settings flow/settings.tcl --platform $(PLATFORM_DIR)

# clock tree figures
# Arrivals are read in func and shift at each corner, from the final database
# with its extracted parasitics unless told otherwise (for the tree stage:
# CLOCK_DB=$(PNR_DIR)/cts.odb CLOCK_PARASITICS=placement).
CLOCK_CORNERS := SS TT FF
CLOCK_DB ?= $(PNR_DIR)/final.odb
CLOCK_PARASITICS ?= $(PNR_DIR)/final.spef
CLOCK_DIR ?= $(PNR_DIR)/clocks

.PHONY: clock-arrivals clock-report group-edges clock-report-case group-edges-case

clock-arrivals:
	mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/*.tsv
	for mode in func shift; do for corner in $(CLOCK_CORNERS); do \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner LAYOUT_DB=$(CLOCK_DB) PARASITICS=$(CLOCK_PARASITICS) \
	  ARRIVALS=$(CLOCK_DIR)/$${mode}_$$corner.tsv $(PNR) scripts/clock_arrivals.tcl > $(CLOCK_DIR)/$${mode}_$$corner.log 2>&1 \
	  || { tail -30 $(CLOCK_DIR)/$${mode}_$$corner.log; exit 1; }; done; done

clock-report: clock-arrivals
	$(PYTHON) scripts/clock_report.py $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/func_$(corner).tsv)

group-edges: clock-arrivals
	$(PYTHON) scripts/group_edges.py $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/shift_$(corner).tsv)

# the bad trees under tests/cases must be refused
clock-report-case:
	mkdir -p $(CLOCK_DIR)
	! $(PYTHON) scripts/clock_report.py $(foreach corner,$(CLOCK_CORNERS),tests/cases/late_packet_column/func_$(corner).tsv) \
	  > $(CLOCK_DIR)/late_packet_column.log
	grep '^FAIL port registers SS' $(CLOCK_DIR)/late_packet_column.log

group-edges-case:
	mkdir -p $(CLOCK_DIR)
	! $(PYTHON) scripts/group_edges.py $(foreach corner,$(CLOCK_CORNERS),tests/cases/early_fabric_tree/shift_$(corner).tsv) \
	  > $(CLOCK_DIR)/early_fabric_tree.log
	grep '^FAIL gap SS group 3 to 0' $(CLOCK_DIR)/early_fabric_tree.log

include flow/handoff.mk
