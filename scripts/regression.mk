# testbench regression on many seeds, outside CI
REGRESSION_DIR := build/regression
REGRESSION_JOBS ?= 12
REGRESSION_SEEDS ?= 1-1000

# The bank conflict, conversion, latency and range runs draw nothing from the
# seed, so they run once.
REGRESSION_TESTS ?= random backpressure table core_reset fabric_reset \
  bank_conflict:1 conversion:1 latency:1 latency_wrap:1 latency_dropped:1 range:1
REGRESSION_PLUSARGS ?=

# With REGRESSION_LATE_SYNC=1 the synchronizers take each change one cycle
# late at random (tb/sync_2ff_late.sv, +sync_late_percent=N, 50 by default).
REGRESSION_LATE_SYNC ?= 0
REGRESSION_SOURCES = $(if $(filter 1,$(REGRESSION_LATE_SYNC)),$(patsubst rtl/sync_2ff.sv,tb/sync_2ff_late.sv,$(RTL_FILES)),$(RTL_FILES))

# With REGRESSION_NETLIST=FILE the testbench runs that netlist with the kit's
# cell models, from an unknown state, in place of the RTL.
REGRESSION_NETLIST ?=
REGRESSION_INPUTS = $(if $(REGRESSION_NETLIST),$$(cat $(CELL_MODEL_LIST)) $(SRAM_MODELS) $(REGRESSION_NETLIST),$(KIT_MODELS) $(SRAM_MODELS) $(REGRESSION_SOURCES))
REGRESSION_OPTIONS = $(if $(REGRESSION_NETLIST),$(BENCH_NETLIST_OPTIONS))
REGRESSION_OUT ?= $(REGRESSION_DIR)/runs
BENCH_SIM_CACHE := $(REGRESSION_DIR)/cache
TB_FILES := tb/onager_dte_tb_pkg.sv tb/onager_dte_tb.sv

# With REGRESSION_SETTLE=1 the testbench runs under tb/onager_dte_settle_tb.sv,
# which holds every rising reset request for one edge at the first stage of
# the other side's synchronizer. It names RTL instances, so it runs on the RTL.
REGRESSION_SETTLE ?= 0
REGRESSION_TB_FILES = $(TB_FILES) $(if $(filter 1,$(REGRESSION_SETTLE)),tb/onager_dte_settle_tb.sv)
REGRESSION_TOP = $(if $(filter 1,$(REGRESSION_SETTLE)),onager_dte_settle_tb,onager_dte_tb)
REGRESSION = python3 scripts/regression.py --jobs $(REGRESSION_JOBS)

check_bench_simulator = @test -n "$(strip $(BENCH_SIMULATE))" \
	|| { echo "BENCH_SIMULATE is not set in tools/tools.mk"; exit 1; }

.PHONY: regression regression-case regression-late-case regression-quiet-case regression-settle-case \
  regression-netlist-case

regression: $(if $(REGRESSION_NETLIST),$(CELL_MODEL_LIST))
	$(check_sources)
	$(check_bench_simulator)
	@test -z "$(REGRESSION_NETLIST)" -o -f "$(REGRESSION_NETLIST)" || { echo "no netlist $(REGRESSION_NETLIST)"; exit 1; }
	@test -z "$(REGRESSION_NETLIST)" -o $(REGRESSION_LATE_SYNC) = 0 \
	  || { echo "the late synchronizer model replaces RTL only"; exit 1; }
	@test -z "$(REGRESSION_NETLIST)" -o $(REGRESSION_SETTLE) = 0 \
	  || { echo "the late settle names RTL instances"; exit 1; }
	@test $(REGRESSION_LATE_SYNC) = 0 -o $(REGRESSION_SETTLE) = 0 \
	  || { echo "the late settle on the late synchronizer model can take a change two cycles late"; exit 1; }
	rm -rf $(REGRESSION_OUT)
	mkdir -p $(REGRESSION_OUT)
	@test $(REGRESSION_LATE_SYNC) = 0 || printf '%s\n' $(REGRESSION_SOURCES) | grep -qx tb/sync_2ff_late.sv \
	  || { echo "no rtl/sync_2ff.sv in design.json to replace"; exit 1; }
	printf '%s\n' $(REGRESSION_INPUTS) $(REGRESSION_TB_FILES) > $(REGRESSION_OUT)/bench.f
	$(REGRESSION) --seeds $(REGRESSION_SEEDS) --out $(REGRESSION_OUT) \
	  --command "$(BENCH_SIMULATE) $(REGRESSION_OPTIONS) -Itb -f $(REGRESSION_OUT)/bench.f --top $(REGRESSION_TOP) $(REGRESSION_PLUSARGS)" \
	  $(REGRESSION_TESTS)

# A copy of the sources with the planted fault of DR-5 (a table entry written
# in two halves) must fail the table runs, each of them by name.
REGRESSION_CASE_DIR := $(REGRESSION_DIR)/case
REGRESSION_CASE_FAULT := tests/cases/faults/table_entry_written_in_halves.patch

regression-case:
	$(check_sources)
	$(check_bench_simulator)
	rm -rf $(REGRESSION_CASE_DIR)
	mkdir -p $(REGRESSION_CASE_DIR)/sources
	cp -r rtl tb $(REGRESSION_CASE_DIR)/sources/
	patch -s -d $(REGRESSION_CASE_DIR)/sources -p1 < $(REGRESSION_CASE_FAULT)
	printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) $(addprefix $(REGRESSION_CASE_DIR)/sources/,$(RTL_FILES) $(TB_FILES)) \
	  > $(REGRESSION_CASE_DIR)/bench.f
	! $(REGRESSION) --seeds 1-4 --out $(REGRESSION_CASE_DIR)/runs \
	  --command "$(BENCH_SIMULATE) -I$(REGRESSION_CASE_DIR)/sources/tb -f $(REGRESSION_CASE_DIR)/bench.f --top onager_dte_tb" table
	grep -c '^FAIL table seed [1-4]: BENCH FAIL' $(REGRESSION_CASE_DIR)/runs/summary.txt | grep -qx 4

# Synchronizers that may take a change late again and again skew the two
# sides of the link by more than the one cycle that the link allows for, and
# the reset runs must then fail.
regression-late-case:
	$(MAKE) regression REGRESSION_LATE_SYNC=1 REGRESSION_OUT=$(REGRESSION_DIR)/late_case \
	  REGRESSION_SEEDS=1-100 REGRESSION_TESTS=core_reset REGRESSION_PLUSARGS=+sync_late_again; \
	  test $$? -ne 0
	grep '^FAIL core_reset seed' $(REGRESSION_DIR)/late_case/summary.txt
	grep '^REGRESSION FAIL' $(REGRESSION_DIR)/late_case/summary.txt

# A side that acts in the first of its two quiet cycles (DR-15) must fail the
# reset run named with its fault, with synchronizers that take changes a
# cycle late at random. With the RTL synchronizer both faults pass, because
# every change then crosses in exactly two cycles.
REGRESSION_QUIET_DIR := $(REGRESSION_DIR)/quiet_case
REGRESSION_QUIET_FAULTS := core_acts_in_first_quiet_cycle:fabric_reset fabric_acts_in_first_quiet_cycle:core_reset
REGRESSION_QUIET_SOURCES = $(patsubst rtl/sync_2ff.sv,tb/sync_2ff_late.sv,$(RTL_FILES)) $(TB_FILES)

regression-quiet-case:
	$(check_sources)
	$(check_bench_simulator)
	@printf '%s\n' $(REGRESSION_QUIET_SOURCES) | grep -qx tb/sync_2ff_late.sv \
	  || { echo "no rtl/sync_2ff.sv in design.json to replace"; exit 1; }
	rm -rf $(REGRESSION_QUIET_DIR)
	set -e; for pair in $(REGRESSION_QUIET_FAULTS); do \
	  fault=$${pair%%:*}; test=$${pair##*:}; dir=$(REGRESSION_QUIET_DIR)/$$fault; \
	  mkdir -p $$dir/sources; cp -r rtl tb $$dir/sources/; \
	  patch -s -d $$dir/sources -p1 < tests/cases/link_faults/$$fault.patch; \
	  printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) $(addprefix $$dir/sources/,$(REGRESSION_QUIET_SOURCES)) > $$dir/bench.f; \
	  ! $(REGRESSION) --seeds 1-100 --out $$dir/runs \
	    --command "$(BENCH_SIMULATE) -I$$dir/sources/tb -f $$dir/bench.f --top onager_dte_tb" $$test; \
	  grep "^FAIL $$test seed [0-9]*: BENCH FAIL" $$dir/runs/summary.txt | head -3; \
	  grep -q "^FAIL $$test seed [0-9]*: BENCH FAIL" $$dir/runs/summary.txt; \
	done

# The same faults with the RTL synchronizer and the late settle, at the seed
# of the sign-off runs: each must fail its reset run, with no draw involved.
REGRESSION_SETTLE_DIR := $(REGRESSION_DIR)/settle_case
REGRESSION_SETTLE_SOURCES = $(RTL_FILES) $(TB_FILES) tb/onager_dte_settle_tb.sv

regression-settle-case:
	$(check_sources)
	$(check_bench_simulator)
	rm -rf $(REGRESSION_SETTLE_DIR)
	set -e; for pair in $(REGRESSION_QUIET_FAULTS); do \
	  fault=$${pair%%:*}; test=$${pair##*:}; dir=$(REGRESSION_SETTLE_DIR)/$$fault; \
	  mkdir -p $$dir/sources; cp -r rtl tb $$dir/sources/; \
	  patch -s -d $$dir/sources -p1 < tests/cases/link_faults/$$fault.patch; \
	  printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) $(addprefix $$dir/sources/,$(REGRESSION_SETTLE_SOURCES)) > $$dir/bench.f; \
	  ! $(REGRESSION) --seeds 1 --out $$dir/runs \
	    --command "$(BENCH_SIMULATE) -I$$dir/sources/tb -f $$dir/bench.f --top onager_dte_settle_tb" $$test; \
	  grep "^FAIL $$test seed 1: BENCH FAIL" $$dir/runs/summary.txt; \
	done

# The routed netlist with its first AND2x2 made an OR2x2, the input of
# make equivalence-case, must fail the workload and random runs.
REGRESSION_SWAP_DIR := $(REGRESSION_DIR)/swapped_gate

regression-netlist-case:
	@test -f $(SIM_NETLIST) || { echo "no netlist $(SIM_NETLIST)"; exit 1; }
	rm -rf $(REGRESSION_SWAP_DIR)
	mkdir -p $(REGRESSION_SWAP_DIR)
	python3 tests/cases/swap_one_gate.py $(SIM_NETLIST) $(REGRESSION_SWAP_DIR)/swapped.v
	$(MAKE) regression REGRESSION_NETLIST=$(REGRESSION_SWAP_DIR)/swapped.v REGRESSION_OUT=$(REGRESSION_SWAP_DIR)/runs \
	  REGRESSION_TESTS="workload:1 random:1-2"; test $$? -ne 0
	grep '^FAIL workload seed 1: BENCH FAIL' $(REGRESSION_SWAP_DIR)/runs/summary.txt
	grep -c '^FAIL random seed [12]: BENCH FAIL' $(REGRESSION_SWAP_DIR)/runs/summary.txt | grep -qx 2
