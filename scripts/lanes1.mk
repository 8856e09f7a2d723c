# Bench at LANES = 1

PYTHON ?= python3
LANES1_WORK ?= $(CURDIR)/build/lanes1
LANES1_CASES = tests/cases/lanes1
LANES1_ROOT ?= $(CURDIR)
LANES1_BINARY ?= $(LANES1_WORK)/obj/yacuiba_bicm_tb
LANES1_RUNS ?= smoke modes random backpressure bist reset_core reset_apb reset_both shift \
  one_beat_block bist_at_header bist_status_end bist_results_clear drop_count write_spread
LANES1_SEED = 2024
LANES1_TIMEOUT ?= 300
LANES1_PERIOD_NS = 7.142
LANES1_SOURCES = $(shell $(PYTHON) -c 'import json; design = json.load(open("design.json")); \
  print(*design["files"], *design["bench"]["files"])')

# The kit's cell and SRAM models, the SRAMs in their functional form
LANES1_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANES1_MODELS = $(LANES1_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(LANES1_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(LANES1_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(LANES1_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(LANES1_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(LANES1_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Name the binary after the bench, since Verilator's makefile also searches the project's
# root, where the tb/ folder would pass for a binary called tb that is up to date.
VERILATOR_LANES1 = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module yacuiba_bicm_tb -DFUNCTIONAL -DBENCH_LANES=1 -o yacuiba_bicm_tb

.PHONY: bench-lanes1 bench-lanes1-self-test vectors-lanes1 lanes1-vectors-check lanes1-build lanes1-runs

# Check the vectors, build the bench at one lane and run it
# Each step runs even when one before it failed, so every run prints its verdict.
bench-lanes1:
	@mkdir -p $(LANES1_WORK); failed=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory lanes1-vectors-check || failed=1; \
	$(MAKE) --no-print-directory lanes1-build || failed=1; \
	$(MAKE) --no-print-directory lanes1-runs || failed=1; \
	if [ $$failed -eq 0 ]; then echo "bench-lanes1: PASS in $$(( $$(date +%s) - start )) s"; \
	else echo "bench-lanes1: FAIL in $$(( $$(date +%s) - start )) s"; fi; \
	exit $$failed

# Write the single-lane vectors from the model
vectors-lanes1:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_vectors.py --lanes 1

# Compare the committed vectors with a fresh generation
lanes1-vectors-check:
	@echo "bench-lanes1: generating the single-lane cases into $(LANES1_WORK)/fresh"
	@rm -rf $(LANES1_WORK)/fresh
	@PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_vectors.py --lanes 1 --output $(LANES1_WORK)/fresh \
	  > $(LANES1_WORK)/fresh.log
	@if diff -rq $(LANES1_WORK)/fresh $(LANES1_CASES); then \
	  echo "bench-lanes1: $(LANES1_CASES) matches the model"; \
	else echo "bench-lanes1: FAIL, $(LANES1_CASES) differs from the model (make vectors-lanes1 writes it)"; exit 1; fi

# Build the bench and the RTL at LANES = 1
# The old binary goes first, so that a failed build leaves every run unable to start.
lanes1-build:
	@echo "bench-lanes1: building the bench at LANES = 1 with Verilator, log in $(LANES1_WORK)/build.log"
	@rm -f $(LANES1_BINARY)
	@start=$$(date +%s); \
	if $(VERILATOR_LANES1) --Mdir $(LANES1_WORK)/obj $(LANES1_MODELS) $(LANES1_SOURCES) \
	  > $(LANES1_WORK)/build.log 2>&1; then \
	  echo "bench-lanes1: built in $$(( $$(date +%s) - start )) s"; \
	else echo "bench-lanes1: FAIL, the build stopped after $$(( $$(date +%s) - start )) s"; \
	  grep -m 5 "%Error" $(LANES1_WORK)/build.log; exit 1; fi

# Run each bench run and print its verdict
# A run passes only with exit status 0, a line BENCH PASS, and no BENCH FAIL or Verilator error.
lanes1-runs:
	@passed=0; failed=0; \
	for run in $(LANES1_RUNS); do \
	  case $$run in random) plusargs="+test=random +seed=$(LANES1_SEED)";; *) plusargs="+test=$$run";; esac; \
	  log=$(LANES1_WORK)/$$run.log; start=$$(date +%s); \
	  echo "bench-lanes1: run $$run ($$plusargs) started"; \
	  if [ ! -x $(LANES1_BINARY) ]; then \
	    echo "no bench binary at $(LANES1_BINARY)" > $$log; status=127; \
	  else \
	    (cd $(LANES1_ROOT) && timeout $(LANES1_TIMEOUT) $(LANES1_BINARY) $$plusargs \
	      +period_ns=$(LANES1_PERIOD_NS)) > $$log 2>&1; status=$$?; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
	    passed=$$((passed + 1)); \
	    echo "bench-lanes1: run $$run PASS in $$seconds s, $${cycles:-no} clk cycles, log $$log"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench-lanes1: run $$run FAIL in $$seconds s with exit status $$status, log $$log"; \
	    grep -m 3 "^ERROR\|%Error\|%Fatal\|no bench binary" $$log | sed 's/^/  /'; \
	    [ $$status -eq 124 ] && echo "  timed out after $(LANES1_TIMEOUT) s"; \
	  fi; \
	done; \
	echo "bench-lanes1: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Show the checks failing on bad inputs, each on a copy of the vectors
# Group 5000 of smoke gets one Q bit off and the random case loses its input file, so the
# vector check and both runs must fail. A run must also fail when there is no bench binary.
LANES1_BAD = $(LANES1_WORK)/bad
bench-lanes1-self-test: lanes1-build
	@rm -rf $(LANES1_BAD) && mkdir -p $(LANES1_BAD)/tests/cases
	@cp -r $(LANES1_CASES) $(LANES1_BAD)/tests/cases/
	@awk 'NR == 5002 { digit = substr($$0, 15, 1); $$0 = substr($$0, 1, 14) (digit == "0" ? "1" : "0") } { print }' \
	  $(LANES1_CASES)/smoke_out.hex > $(LANES1_BAD)/$(LANES1_CASES)/smoke_out.hex
	@rm $(LANES1_BAD)/$(LANES1_CASES)/random_$(LANES1_SEED)_in.hex

	@if $(MAKE) --no-print-directory lanes1-vectors-check LANES1_WORK=$(LANES1_BAD) \
	  LANES1_CASES=$(LANES1_BAD)/$(LANES1_CASES); then \
	  echo "bench-lanes1-self-test: FAIL, the vector check passed on bad vectors"; exit 1; fi

	@if $(MAKE) --no-print-directory lanes1-runs LANES1_ROOT=$(LANES1_BAD) LANES1_WORK=$(LANES1_BAD) \
	  LANES1_BINARY=$(LANES1_BINARY) LANES1_RUNS="smoke random"; then \
	  echo "bench-lanes1-self-test: FAIL, the runs passed on bad vectors"; exit 1; fi
	@if ! grep -q "group 5000 (block 2, group 950 of the block) mismatch" $(LANES1_BAD)/smoke.log \
	  || ! grep -q "missing file or end marker" $(LANES1_BAD)/random.log; then \
	  echo "bench-lanes1-self-test: FAIL, a run did not fail for the expected reason"; exit 1; fi

	@if $(MAKE) --no-print-directory lanes1-runs LANES1_WORK=$(LANES1_BAD) \
	  LANES1_BINARY=$(LANES1_BAD)/missing/tb LANES1_RUNS=smoke; then \
	  echo "bench-lanes1-self-test: FAIL, a run passed without a bench binary"; exit 1; fi
	@echo "bench-lanes1-self-test: the vector check and every run fail on the bad inputs, as they must"
