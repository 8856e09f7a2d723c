# Write times of sustained 256-QAM over every r

WRITE_TIME_WORK ?= $(CURDIR)/build/write_time
WRITE_TIME_HOLD = $(shell sed -n 's/^ *localparam int PUSH_HOLD = \([0-9]*\);.*/\1/p' rtl/block_ctrl.sv)
WRITE_TIME_RANGES = 0:127 128:255 256:383 384:511 512:639 640:767 768:895 896:1022
WRITE_TIME_SOURCES = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
VERILATOR_WRITE_TIME = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module write_time_tb -DFUNCTIONAL -o tb

.PHONY: write-time write-time-self-test

# Send every r on twelve channels of every code rate and both rotations, in eight parallel ranges
# Each range fails on a write longer than the hold or on any wait of the output from block 2 on.
write-time:
	@mkdir -p $(WRITE_TIME_WORK); rm -f $(WRITE_TIME_WORK)/obj/tb
	@echo "write-time: building with Verilator, hold $(WRITE_TIME_HOLD) clocks"
	@$(VERILATOR_WRITE_TIME) --Mdir $(WRITE_TIME_WORK)/obj $(LANES1_MODELS) $(WRITE_TIME_SOURCES) \
	  tests/unit/write_time_tb.sv > $(WRITE_TIME_WORK)/build.log 2>&1 || \
	  { echo "write-time: FAIL, build failed (see $(WRITE_TIME_WORK)/build.log)"; exit 1; }
	@for range in $(WRITE_TIME_RANGES); do \
	  first=$${range%:*}; last=$${range#*:}; \
	  $(WRITE_TIME_WORK)/obj/tb +first=$$first +last=$$last +hold=$(WRITE_TIME_HOLD) \
	    > $(WRITE_TIME_WORK)/range_$$first.log 2>&1 & \
	done; wait; failed=0; \
	for range in $(WRITE_TIME_RANGES); do \
	  log=$(WRITE_TIME_WORK)/range_$${range%:*}.log; grep -h "^indices .*:\|^blocks out" $$log; \
	  grep -q "^WRITE TIME PASS" $$log || { echo "write-time: range $$range FAILED (see $$log)"; failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "write-time: PASS"; else echo "write-time: FAIL"; exit 1; fi

# Show the check failing on a hold shorter than the writes, and on a limit below them
write-time-self-test:
	@mkdir -p $(WRITE_TIME_WORK)/short
	sed 's/^\( *localparam int PUSH_HOLD = \)[0-9]*;/\1600;/' rtl/block_ctrl.sv > $(WRITE_TIME_WORK)/short/block_ctrl.sv
	grep -q 'localparam int PUSH_HOLD = 600;' $(WRITE_TIME_WORK)/short/block_ctrl.sv
	$(VERILATOR_WRITE_TIME) --Mdir $(WRITE_TIME_WORK)/short/obj $(LANES1_MODELS) \
	  $(filter-out rtl/block_ctrl.sv,$(WRITE_TIME_SOURCES)) $(WRITE_TIME_WORK)/short/block_ctrl.sv \
	  tests/unit/write_time_tb.sv > $(WRITE_TIME_WORK)/short/build.log 2>&1
	$(WRITE_TIME_WORK)/short/obj/tb +first=0 +last=3 +hold=$(WRITE_TIME_HOLD) > $(WRITE_TIME_WORK)/short/run.log 2>&1 || true
	$(WRITE_TIME_WORK)/short/obj/tb +first=0 +last=3 +hold=650 > $(WRITE_TIME_WORK)/short/limit.log 2>&1 || true
	@if grep -q "^ERROR blocks waited" $(WRITE_TIME_WORK)/short/run.log && grep -q "^WRITE TIME FAIL" $(WRITE_TIME_WORK)/short/run.log \
	  && grep -q "more than the hold of 650" $(WRITE_TIME_WORK)/short/limit.log && grep -q "^WRITE TIME FAIL" $(WRITE_TIME_WORK)/short/limit.log; then \
	  echo "write-time-self-test: the check fails on a 600-clock hold and on a 650-clock limit, as it must"; \
	else echo "write-time-self-test: the check did not fail on the short hold or the low limit"; exit 1; fi
