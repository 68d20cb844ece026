FLOW_HOME ?= /opt/orfs/flow
TOP := onager_dte
CONFIG := signoff/$(TOP).toml
SIGNOFF := signoff
SIGNOFF_JOBS ?= 4

# sources as the design description lists them
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# files handed between the stages
SYNTH_NETLIST := build/synth/$(TOP).v
PLACED_DEF ?= build/pnr/place.def
PLACED_NETLIST ?= build/pnr/place.v

.DELETE_ON_ERROR:
.PHONY: all synth ci ci-function ci-flow signoff bump-sources check-cases

all: synth

-include flow/flow.mk

EQUIVALENCE_NETLIST := $(PLACED_NETLIST)
include tools/tools.mk
include scripts/netlist_sim.mk
include scripts/regression.mk

synth: $(SYNTH_NETLIST)

# continuous integration
# Every step runs in order and the first failure stops the run.
ci: ci-function ci-flow

ci-function:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(CONFIG) --only lock,design,bench,coverage,mutants

ci-flow:
	$(MAKE) place
	$(MAKE) equivalence
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(CONFIG) --early $(PLACED_DEF)
	$(MAKE) check-floorplan

# every bench run at each window size that the specification allows
# Sign-off runs the bench at the design's default window only. Here the bench
# is built with WINDOW_BYTES set from a top of its own, and every run prints
# PASS or FAIL with its window.
BENCH_WINDOWS ?= 40 48 64
BENCH_WINDOW_TESTS ?= workload random:1-2 conversion bank_conflict backpressure latency latency_wrap \
  latency_dropped table core_reset fabric_reset range shift_power split_chunk far_line field_rate
BENCH_WINDOW_DIR := build/bench_windows
BENCH_WINDOW_JOBS ?= 4

.PHONY: bench-windows

bench-windows:
	$(check_sources)
	$(check_bench_simulator)
	rm -rf $(BENCH_WINDOW_DIR)
	mkdir -p $(BENCH_WINDOW_DIR)
	printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(TB_FILES) tb/onager_dte_window_tb.sv > $(BENCH_WINDOW_DIR)/bench.f
	failed=""; \
	for window in $(BENCH_WINDOWS); do \
	  python3 scripts/regression.py --jobs $(BENCH_WINDOW_JOBS) --each --label "WINDOW_BYTES $$window" --seeds 1 \
	    --out $(BENCH_WINDOW_DIR)/window$$window \
	    --command "$(BENCH_SIMULATE) $(call bench_top_parameter,WINDOW_BYTES,$$window) -Itb -f $(BENCH_WINDOW_DIR)/bench.f --top onager_dte_window_tb +window_bytes=$$window" \
	    $(BENCH_WINDOW_TESTS) > $(BENCH_WINDOW_DIR)/window$$window.log; \
	  status=$$?; grep -E '^(PASS|FAIL) WINDOW_BYTES ' $(BENCH_WINDOW_DIR)/window$$window.log; \
	  test $$status -eq 0 || failed="$$failed $$window"; \
	done; \
	test -z "$$failed" || { echo "bench-windows: runs failed at WINDOW_BYTES$$failed"; exit 1; }

# the bump feeds that sign-off reads must be the floorplan's
bump-sources: $(PNR_DIR)/floorplan.odb
	diff -u signoff/$(TOP).bumps.toml $(PNR_DIR)/power_sources.toml

# the project's own checks on their bad inputs from tests/cases, each of
# which must be refused for its own fault
CHECK_CASES := check-floorplan-case clock-report-case group-edges-case vt-share-case shift-sim-case \
  reset-x-check-case reset-x-short-power-up handoff-case equivalence-case eco-case \
  regression-case regression-late-case regression-quiet-case regression-settle-case regression-netlist-case \
  mutant-proof-case count-bound-case latency-check-case

check-cases:
	failed=""; \
	for case in $(CHECK_CASES); do $(MAKE) $$case || failed="$$failed $$case"; done; \
	test -z "$$failed" || { echo "check-cases: failed:$$failed"; exit 1; }

# The latency check in the top module must fail the latency run for each
# packer fault of DR-2 and DR-16 and for the late staging write, with its own
# message. packer_bytes_written would stop the packer faults first, so it is
# taken out of every faulty copy. The sources as they are must pass the same
# run at 10 cycles, which only the case with both bank conflicts reaches.
LATENCY_CASE_DIR := build/latency_case
LATENCY_CASE_FAULTS := packer_holds_partial_line packer_writes_partial_line_when_idle staging_write_one_cycle_late
LATENCY_CASE_MESSAGE := latency check: output staging slot [0-9]* written [0-9]* cycles after the gather line
LATENCY_CASE_WORST := latency check: worst 10 cycles from a gather line to output staging

.PHONY: latency-check-case

latency-check-case:
	$(check_sources)
	$(check_bench_simulator)
	rm -rf $(LATENCY_CASE_DIR)
	set -e; for fault in none $(LATENCY_CASE_FAULTS); do \
	  dir=$(LATENCY_CASE_DIR)/$$fault; mkdir -p $$dir/sources; cp -r rtl tb $$dir/sources/; \
	  if test $$fault != none; then \
	    patch -s -d $$dir/sources -p1 < tests/cases/faults/$$fault.patch; \
	    grep -q 'packer_bytes_written: assert' $$dir/sources/rtl/funnel_packer.sv; \
	    sed -i '/packer_bytes_written: assert/,/);/d' $$dir/sources/rtl/funnel_packer.sv; \
	    if grep -q packer_bytes_written $$dir/sources/rtl/funnel_packer.sv; then \
	      echo "latency-check-case: packer_bytes_written is still in the $$fault copy"; exit 1; fi; \
	  fi; \
	  printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) $(addprefix $$dir/sources/,$(RTL_FILES) $(TB_FILES)) > $$dir/bench.f; \
	  if $(REGRESSION) --seeds 1 --out $$dir/runs \
	       --command "$(BENCH_SIMULATE) -I$$dir/sources/tb -f $$dir/bench.f --top onager_dte_tb" latency > $$dir/summary.log; \
	  then status=pass; else status=fail; fi; \
	  if test $$fault = none; then \
	    test $$status = pass || { echo "latency-check-case: the latency run fails on the sources"; exit 1; }; \
	    grep -q "$(LATENCY_CASE_WORST)" $$dir/runs/latency/seed1.log \
	      || { echo "latency-check-case: the sources never reach 10 cycles"; exit 1; }; \
	    echo "latency-check-case: sources pass at 10 cycles"; \
	  else \
	    test $$status = fail || { echo "latency-check-case: $$fault passes the latency run"; exit 1; }; \
	    grep -m 1 "$(LATENCY_CASE_MESSAGE)" $$dir/runs/latency/seed1.log \
	      || { echo "latency-check-case: $$fault fails the latency run without the latency check"; exit 1; }; \
	  fi; \
	done

# The packer's fill-test mutant, which sign-off's mutant check leaves
# undecided, is proved equal to the RTL from reset, with the converter
# sending at most 32 bytes a cycle and scan_en low.
MUTANT_PROOF_DIR ?= build/mutant_proof

.PHONY: mutant-proof mutant-proof-case

# The fill test of bytes 16 to 31 only decides bytes beyond the fill, which no
# byte enable passes, so each such mutant is equal to the RTL.
MUTANT_PROOF_BYTES := 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31

mutant-proof:
	failed=""; \
	for byte in $(MUTANT_PROOF_BYTES); do \
	  python3 scripts/prove_mutant.py fill_test_byte$$byte $(MUTANT_PROOF_DIR)/byte$$byte || failed="$$failed $$byte"; \
	done; \
	test -z "$$failed" || { echo "mutant-proof: not proved for bytes$$failed"; exit 1; }

# the same mutation in every byte zeroes half-full lines and must be refused
mutant-proof-case:
	mkdir -p $(MUTANT_PROOF_DIR)
	! python3 scripts/prove_mutant.py fill_test_byte15 $(MUTANT_PROOF_DIR)/byte15 > $(MUTANT_PROOF_DIR)/byte15.log
	grep '^FAIL mutant fill_test_byte15: counterexample at step' $(MUTANT_PROOF_DIR)/byte15.log
	! python3 scripts/prove_mutant.py fill_test_every_byte $(MUTANT_PROOF_DIR)/every_byte > $(MUTANT_PROOF_DIR)/every_byte.log
	grep '^FAIL mutant fill_test_every_byte: counterexample at step' $(MUTANT_PROOF_DIR)/every_byte.log

# The sequencer, crossbar and lanes never pass the packer more than 32 bytes,
# from any start state and with reset free.
COUNT_BOUND_DIR ?= build/count_bound

.PHONY: count-bound count-bound-case

count-bound:
	python3 scripts/prove_count_bound.py $(COUNT_BOUND_DIR)/bound32

# a bound of 31 is reached by a full slice and must be refused
count-bound-case:
	mkdir -p $(COUNT_BOUND_DIR)
	! python3 scripts/prove_count_bound.py --bound 31 $(COUNT_BOUND_DIR)/bound31 > $(COUNT_BOUND_DIR)/bound31.log
	grep '^FAIL count bound 31: counterexample to ' $(COUNT_BOUND_DIR)/bound31.log

# sign-off from a clean checkout: every result to GDS, the command on the
# main configuration and on the shift IR workload, then the project's own
# checks and the hand-off views
# The shift configuration differs only in its power table, so it runs only
# the power and IR checks. Each step runs, and the target fails at the end if
# any of them failed.
SIGNOFF_RECORD ?= --record
SIGNOFF_CHECKS := bump-sources check-floorplan clock-report group-edges vt-share shift-sim reset-x-check mutant-proof count-bound

signoff:
	$(MAKE) finish final-picture
	failed=""; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(CONFIG) $(SIGNOFF_RECORD) || failed="$$failed $(CONFIG)"; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/$(TOP)_shift.toml --only power,ir || failed="$$failed signoff/$(TOP)_shift.toml"; \
	for check in $(SIGNOFF_CHECKS) handoff; do $(MAKE) $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }
