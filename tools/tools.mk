SIGNOFF_HOME ?= /opt/signoff
TOOL_THREADS := 4
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, standard cells in the three flavours, then the macros
# The first file read sets the units (ps, fF), so the macros' views come last.
SS_LIBERTY := $(foreach flavour,LVT RVT SLVT, \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
SS_LIBERTY += $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeram7_256x32.lib

# layout stages: $(PNR) STAGE.tcl
PNR := laypnr -no_init -no_splash -exit -threads $(TOOL_THREADS)

# simulation: $(SIMULATE) -f FILES.f --top TOP +PLUSARGS
SIMULATE := poppy sim

# netlist runs: no timing, at most TOOL_THREADS threads
NETLIST_SIM_OPTIONS := -nospecify --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)

# testbench regression: one thread a run, many runs side by side
# POPPY_OFF=link is the way that the simulator names for its known fault 1357
# on the top-level testbench (README.rst, Simulation). The cache keeps one
# build of the sources for every run.
BENCH_SIMULATE = env POPPY_OFF=link $(SIMULATE) --threads 1 --build-threads 1 --cache $(BENCH_SIM_CACHE)

# a parameter of the testbench's top: $(call bench_top_parameter,NAME,VALUE)
bench_top_parameter = -G $(1)=$(2)

# the same testbench on a netlist with the kit's cell models, without timing
BENCH_NETLIST_OPTIONS := -nospecify

# synthesis
# The weak xp cells are barred as on the platform. Every register is a
# rising-edge DFFHQN without set or clear, because the flow swaps it for an
# SDFH of the same function. SLVT is kept out until a path needs it.
SYNTH_DIR := $(patsubst %/,%,$(dir $(SYNTH_NETLIST)))
SYNTH_SDC := constraints/func.sdc
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_SL

check_sources = @test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }

# rebuilt when the content of a source changes (stamp.py)
$(SYNTH_DIR)/synth.inputs: FORCE
	$(check_sources)
	@$(PYTHON) scripts/stamp.py $@ tools/synth.tcl tools/tools.mk design.json $(RTL_FILES) $(sort $(wildcard constraints/*.sdc))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_LIBERTY="$(SS_LIBERTY)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_NETLIST=$@ \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log

# equivalence of a netlist of the flow with the RTL, in functional mode
# The scan outputs come off both sides and scan_en is held low, so the
# functional logic is proved and the chains are left to the shift simulation.
EQCHECK_DIR := build/eqcheck
EQCHECK_WALL := 1500

define eqcheck_job
rm -rf $(1)
mkdir -p $(1)/inputs
gatesyn ref --top $(TOP) $(addprefix --lib ,$(SS_LIBERTY)) --remove-port scan_out \
	--findings $(1)/inputs/reference.findings \
	-o $(1)/inputs/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 \
	|| { tail -n 30 $(1)/reference.log; exit 1; }
python3 tools/eqcheck.py --top $(TOP) --netlist $(2) --stages $(SYNTH_DIR)/stages \
	--work $(1) --template tools/eqcheck.yaml.in --liberty "$(SS_LIBERTY)" \
	--threads $(TOOL_THREADS) --wall $(EQCHECK_WALL) --command eqcheck
endef

equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	$(check_sources)
	$(call eqcheck_job,$(EQCHECK_DIR),$(EQUIVALENCE_NETLIST))

# the same job must find one swapped gate (exit status 1)
equivalence-case: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	$(check_sources)
	mkdir -p $(EQCHECK_DIR)_case
	python3 tests/cases/swap_one_gate.py $(EQUIVALENCE_NETLIST) $(EQCHECK_DIR)_case/swapped.v
	$(call eqcheck_job,$(EQCHECK_DIR)_case/job,$(EQCHECK_DIR)_case/swapped.v); \
	status=$$?; test $$status -eq 1 || { echo "equivalence-case: expected exit status 1, got $$status"; exit 1; }

.PHONY: equivalence equivalence-case
