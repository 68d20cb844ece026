NETLIST_SIM_DIR := build/shiftsim
SIM_NETLIST ?= build/pnr/final.v
SHIFT_SEED ?= 1
KIT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
SRAM_MODELS := macros/fakeram7_64x256.sv macros/fakeram7_256x32.sv
CELL_MODEL_LIST := $(NETLIST_SIM_DIR)/models/models.f

# cell functions for the chain trace: one flavour and the macros
TRACE_LIBERTY = $(foreach file,$(SS_LIBERTY),$(if $(or $(findstring _RVT_,$(file)),$(findstring fakeram7_,$(file))),$(file)))
SCAN_TRACE = python3 scripts/scan_chains.py --top $(TOP) $(addprefix --liberty ,$(TRACE_LIBERTY))

check_simulator = @test -n "$(strip $(NETLIST_SIM_OPTIONS))" \
	|| { echo "NETLIST_SIM_OPTIONS (no timing, thread limit) is not set in tools/tools.mk"; exit 1; }
check_netlist = @test -f $(SIM_NETLIST) || { echo "no netlist $(SIM_NETLIST)"; exit 1; }

.PHONY: shift-sim shift-sim-case reset-x-check reset-x-check-case reset-x-short-power-up

# The kit has behavioural models for its RVT cells only. The LVT, SLVT and
# high-Vt (SRAM) cells have the same functions, so renamed copies stand in
# for them. The copies leave out the primitives, which the RVT files define.
$(CELL_MODEL_LIST): $(KIT_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	for flavour in L SL SRAM; do for model in $(KIT_MODELS); do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	    > $(@D)/$$(basename $$model .v)_$$flavour.v || exit 1; done; done
	ls $(KIT_MODELS) $(@D)/*_L.v $(@D)/*_SL.v $(@D)/*_SRAM.v > $@

# chain trace: $(call trace_chains,FOLDER,NETLIST)
trace_chains = mkdir -p $(1) && rm -f $(1)/chains.json $(1)/shift_chain_map.sv \
	&& { $(SCAN_TRACE) --netlist $(2) --json $(1)/chains.json --bench $(1)/shift_chain_map.sv > $(1)/chains.log; \
	status=$$?; cat $(1)/chains.log; test $$status -eq 0; }

# shift run: $(call shift_run,FOLDER,NETLIST,CHAIN MAP)
shift_run = { cat $(CELL_MODEL_LIST); printf '%s\n' $(SRAM_MODELS) $(2) $(3) tb/shift_chains_tb.sv; } > $(1)/shift.f \
	&& { $(SIMULATE) $(NETLIST_SIM_OPTIONS) -f $(1)/shift.f --top shift_chains_tb +seed=$(SHIFT_SEED) > $(1)/shift.log 2>&1; \
	status=$$?; grep -E '^(SHIFT|group|chain|macro| +[0-9])' $(1)/shift.log; \
	test $$status -eq 0 && grep -q '^SHIFT PASS' $(1)/shift.log; }

shift-sim: $(CELL_MODEL_LIST)
	$(check_simulator)
	$(check_netlist)
	$(call trace_chains,$(NETLIST_SIM_DIR),$(SIM_NETLIST))
	$(call shift_run,$(NETLIST_SIM_DIR),$(SIM_NETLIST),$(NETLIST_SIM_DIR)/shift_chain_map.sv) \
	  || { echo "shift simulation failed, see $(NETLIST_SIM_DIR)/shift.log"; exit 1; }

# Two registers of chain 5 swap their scan inputs, which cuts a loop of 200
# registers out of the chain. The trace must refuse the copy, and the bench,
# still expecting the chains of the netlist, must see the wrong bits.
SHIFT_CASE_DIR := $(NETLIST_SIM_DIR)/swapped_links

shift-sim-case: $(CELL_MODEL_LIST)
	$(check_simulator)
	$(check_netlist)
	$(call trace_chains,$(SHIFT_CASE_DIR)/reference,$(SIM_NETLIST))
	python3 tests/cases/swap_scan_links.py --chains $(SHIFT_CASE_DIR)/reference/chains.json --chain 5 \
	  --positions 100 300 $(SIM_NETLIST) $(SHIFT_CASE_DIR)/swapped.v
	! $(SCAN_TRACE) --netlist $(SHIFT_CASE_DIR)/swapped.v > $(SHIFT_CASE_DIR)/chains.log
	grep -E '^FAIL (200 registers on no chain|chain 5: )' $(SHIFT_CASE_DIR)/chains.log
	! { $(call shift_run,$(SHIFT_CASE_DIR),$(SHIFT_CASE_DIR)/swapped.v,$(SHIFT_CASE_DIR)/reference/shift_chain_map.sv); }
	grep -m 3 '^SHIFT ERROR scan_out\[5\]' $(SHIFT_CASE_DIR)/shift.log
	grep '^SHIFT FAIL' $(SHIFT_CASE_DIR)/shift.log
	python3 tests/cases/tie_macro_enable.py $(SIM_NETLIST) $(SHIFT_CASE_DIR)/enable.v
	mkdir -p $(SHIFT_CASE_DIR)/enable
	! { $(call shift_run,$(SHIFT_CASE_DIR)/enable,$(SHIFT_CASE_DIR)/enable.v,$(SHIFT_CASE_DIR)/reference/shift_chain_map.sv); }
	grep -m 1 '^SHIFT ERROR a macro enable is' $(SHIFT_CASE_DIR)/enable/shift.log

# four-state reset check: $(call reset_run,FOLDER,FILES[,PLUSARGS])
RESET_DIR := $(NETLIST_SIM_DIR)/reset

reset_run = mkdir -p $(1) && printf '%s\n' $(2) tb/reset_state_tb.sv > $(1)/reset.f \
	&& { $(SIMULATE) $(NETLIST_SIM_OPTIONS) -f $(1)/reset.f --top reset_state_tb $(3) > $(1)/reset.log 2>&1; \
	status=$$?; grep -E '^(RESET|after| *(output|gin_|dsc_|pkt_|h|irq)|data|core_rst_n)' $(1)/reset.log; \
	test $$status -eq 0 && grep -q '^RESET X PASS' $(1)/reset.log; }

# The netlist and the RTL each run the power-up reset and a short reset of
# each domain alone, and either failing fails the check.
reset-x-check: $(CELL_MODEL_LIST)
	$(check_simulator)
	$(check_netlist)
	$(check_sources)
	@echo "netlist $(SIM_NETLIST)"
	$(call reset_run,$(RESET_DIR)/netlist,$$(cat $(CELL_MODEL_LIST)) $(SRAM_MODELS) $(SIM_NETLIST)); \
	  netlist=$$?; echo "RTL from design.json"; \
	  $(call reset_run,$(RESET_DIR)/rtl,$(KIT_MODELS) $(SRAM_MODELS) $(RTL_FILES)); rtl=$$?; \
	  test $$netlist -eq 0 -a $$rtl -eq 0 \
	  || { echo "reset check failed, see the logs under $(RESET_DIR)"; exit 1; }

# A power-up reset of four edges, shorter than the specification allows,
# leaves the link between the domains unknown in the netlist.
reset-x-short-power-up: $(CELL_MODEL_LIST)
	$(check_simulator)
	$(check_netlist)
	! { $(call reset_run,$(RESET_DIR)/short_power_up,$$(cat $(CELL_MODEL_LIST)) $(SRAM_MODELS) $(SIM_NETLIST),+power_up_edges=4); }
	grep '^RESET X ERROR dsc_ready .* after the power-up reset of 4 edges' $(RESET_DIR)/short_power_up/reset.log

# The register in front of gin_ready takes its own output as data, so its
# reset no longer acts and the bench must see the port unknown.
RESET_CASE_DIR := $(NETLIST_SIM_DIR)/reset_cut

reset-x-check-case: $(CELL_MODEL_LIST)
	$(check_simulator)
	$(check_netlist)
	mkdir -p $(RESET_CASE_DIR)
	python3 tests/cases/cut_port_reset.py --port gin_ready $(SIM_NETLIST) $(RESET_CASE_DIR)/cut.v
	! { $(call reset_run,$(RESET_CASE_DIR),$$(cat $(CELL_MODEL_LIST)) $(SRAM_MODELS) $(RESET_CASE_DIR)/cut.v); }
	grep '^RESET X ERROR gin_ready ' $(RESET_CASE_DIR)/reset.log
	grep '^RESET X FAIL' $(RESET_CASE_DIR)/reset.log
