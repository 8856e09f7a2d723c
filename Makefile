# Yacuiba-BICM build

include model/model.mk
include scripts/netlist.mk
include scripts/clock.mk
include scripts/views.mk
include scripts/wells.mk
include scripts/writer_test.mk
include scripts/lanes1.mk
include scripts/write_time.mk

PYTHON ?= python3
FLOW_WORK = build/flow
FLOW_VARIANT = base
RESULTS = $(CURDIR)/$(FLOW_WORK)/results/ihp-sg13g2/yacuiba_bicm/$(FLOW_VARIANT)
REPORTS = $(CURDIR)/$(FLOW_WORK)/reports/ihp-sg13g2/yacuiba_bicm/$(FLOW_VARIANT)

# Run the flow's own makefile on the project's settings
# TMPDIR stays short because Yosys's ABC hangs under a long one.
FLOW = TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)
CONFIG = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
STAMP = $(PYTHON) flow/stamp.py --config flow/config.mk --results $(RESULTS)

.PHONY: ci synth floorplan place legalise ci-flow check-floorplan ir-place flow-times \
  power-sources place-repair grt-place timing-place picture routed-picture cts scan-hold route eco trim final signoff \
  own-checks own-floorplan own-netlist own-clock own-wells

# Synthesis
# Each stage reruns only when its stamp of input contents changes, so the flow's own
# date-driven rules are bypassed with its do- targets.
synth:
	@if $(STAMP) check synth; then true; else \
	  $(FLOW) do-yosys-canonicalize do-yosys do-1_synth && $(STAMP) record synth; fi

# Floorplan, scan flops, banks, pins and power grid
floorplan: synth
	@if $(STAMP) check floorplan; then true; else \
	  $(FLOW) do-floorplan && $(STAMP) record floorplan; fi
	@$(MAKE) --no-print-directory power-sources FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)

# Write signoff's supply feed points from the floorplan's taps
power-sources:
	$(PYTHON) flow/power_sources.py --taps $(RESULTS)/power_taps.txt \
	  --output signoff/yacuiba_bicm.sources.toml

# Global placement with the scan chains stitched
place: floorplan
	@if $(STAMP) check place; then true; else \
	  $(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && $(STAMP) record place; fi

# Legalise the placement, which puts every cell on the rails
legalise: place
	@if $(STAMP) check legalise; then true; else \
	  $(FLOW) do-3_4_place_resized do-3_5_place_dp && $(STAMP) record legalise; fi

# Hold the placed design to the floorplan and scan targets
# The keep-outs are judged on the legalised placement, since global placement overlaps them.
check-floorplan: legalise
	openroad -python -no_init -exit scripts/check_floorplan.py --config flow/config.mk --results $(RESULTS)

# Repair setup and hold after placement at both corners
# The clock tree reads 3_place.odb, so the repaired database takes its place.
place-repair: legalise
	@if $(STAMP) check repair; then true; else \
	  $(FLOW) do-3_place do-3_place.sdc do-3_6_place_repair_timing && \
	  cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb && $(STAMP) record repair; fi

# Check the static drop at placement from the north-edge taps
ir-place: place-repair
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) IR_PLACE_ODB=3_place.odb \
	  PDN_SUPPLY_VOLTS=$(call CONFIG,PDN_SUPPLY_VOLTS) PDN_POWER_MW=$(call CONFIG,PDN_POWER_MW) \
	  PDN_DROP_BUDGET_MV=$(call CONFIG,PDN_DROP_BUDGET_MV) \
	  openroad -exit -no_init -threads 6 flow/ir_place.tcl

# Read the global-route overflow of the repaired placement
grt-place: place-repair
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) GRT_PLACE_ODB=3_place.odb \
	  GRT_ADJUST_METAL2=$(call CONFIG,GRT_ADJUST_METAL2) GRT_ADJUST_METAL3=$(call CONFIG,GRT_ADJUST_METAL3) \
	  GRT_ADJUST_UPPER=$(call CONFIG,GRT_ADJUST_UPPER) MIN_ROUTING_LAYER=$(call CONFIG,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call CONFIG,MAX_ROUTING_LAYER) BIT_BANK=$(call CONFIG,BIT_BANK) \
	  CELL_BANK=$(call CONFIG,CELL_BANK) \
	  openroad -exit -no_init -threads 6 -log $(REPORTS)/grt_place.log flow/grt_place.tcl

# Report timing of the repaired placement at the slow and fast corners
timing-place: place-repair
	for corner in slow fast; do \
	  RESULTS_DIR=$(RESULTS) TIMING_ODB=3_place.odb TIMING_CORNER=$$corner \
	  BIT_BANK=$(call CONFIG,BIT_BANK) CELL_BANK=$(call CONFIG,CELL_BANK) \
	  openroad -exit -no_init -threads 6 -log $(REPORTS)/timing_place_$$corner.log flow/timing_place.tcl \
	  > /dev/null || exit 1; done
	grep -h -A1 "^Timing:\|^worst slack\|^tns" $(REPORTS)/timing_place_*.log

# Draw the placed design
picture: place-repair
	openroad -python -no_init -exit flow/picture_shapes.py --odb $(RESULTS)/3_place.odb \
	  --output $(CURDIR)/$(FLOW_WORK)/placed_shapes.json
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/picture.py --shapes $(CURDIR)/$(FLOW_WORK)/placed_shapes.json \
	  --output $(CURDIR)/$(FLOW_WORK)/placed.png --width 1200

# Draw the routed layout from the final GDS with the kit's layer colours
routed-picture:
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/routed_picture.py --gds $(RESULTS)/6_final.gds \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --output $(CURDIR)/$(FLOW_WORK)/routed.png --width 1200

# Print each stage's run time
flow-times:
	$(FLOW) elapsed

# The continuous-integration end point
ci-flow: place check-floorplan

# Everything CI runs: model tests, bench and mutants, flow to placement, early sign-off
ci:
	scripts/ci.sh

# Clock tree, with the constraints read again and timing repaired after it
# Hold is then repaired in each scan mode on its own constraints, in a session of its own.
cts: place-repair
	@if $(STAMP) check cts; then true; else \
	  $(FLOW) do-cts && $(MAKE) --no-print-directory scan-hold && $(STAMP) record cts; fi

scan-hold:
	for mode in $(call CONFIG,SCAN_HOLD_MODES); do \
	  SCAN_HOLD_IN=$(RESULTS)/4_cts.odb SCAN_HOLD_OUT=$(RESULTS)/4_cts.odb SCAN_HOLD_MODE=$$mode \
	  HOLD_SLACK_MARGIN=$(call CONFIG,HOLD_SLACK_MARGIN) \
	  BIT_BANK=$(call CONFIG,BIT_BANK) CELL_BANK=$(call CONFIG,CELL_BANK) MACRO_HALO=$(call CONFIG,MACRO_HALO) \
	  openroad -exit -no_init -threads $(call CONFIG,NUM_CORES) -log $(REPORTS)/scan_hold_$$mode.log \
	  flow/scan_hold.tcl || exit 1; done
	grep -h "^Scan hold\|^worst slack\|^tns" $(REPORTS)/scan_hold_*.log

# Global and detailed route, then fill
route: cts
	@if $(STAMP) check route; then true; else \
	  $(FLOW) do-route && $(STAMP) record route; fi

# Repair the routed design on its extracted wires and route the changed nets again
# The preparation balances the clock leaves and repairs the antennas; the repair then works
# on the prepared route's extraction, and a second repair on the first one's extraction.
# Extraction and its report run in sessions of their own, before and after each.
ECO_RUN = $(FLOW) run NUM_CORES=$(call CONFIG,NUM_CORES) CORNERS="slow typ fast"
eco: route
	@if $(STAMP) check eco; then true; else \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before \
	    ECO_ODB=5_route.odb ECO_SDC=5_route.sdc ECO_SPEF=5_4_eco_before && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_prepare.tcl RUN_LOG_NAME_STEM=5_4_eco_prep && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_mid \
	    ECO_ODB=5_4_eco_prep.odb ECO_SDC=5_4_eco_prep.sdc ECO_SPEF=5_4_eco_mid && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_first \
	    ECO_IN=5_4_eco_prep ECO_IN_SPEF=5_4_eco_mid ECO_OUT=5_4_eco_first && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_between \
	    ECO_ODB=5_4_eco_first.odb ECO_SDC=5_4_eco_first.sdc ECO_SPEF=5_4_eco_between && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_IN=5_4_eco_first ECO_IN_SPEF=5_4_eco_between ECO_OUT=5_4_eco \
	    SLEW_MARGIN=$(call CONFIG,ECO_SECOND_SLEW_MARGIN) CAP_MARGIN=$(call CONFIG,ECO_SECOND_CAP_MARGIN) && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after \
	    ECO_ODB=5_4_eco.odb ECO_SDC=5_4_eco.sdc ECO_SPEF=5_4_eco_after && \
	  $(STAMP) record eco; fi

# Pad the clock pins that the repaired route leaves too early, and route them again
trim: eco
	@if $(STAMP) check trim; then true; else \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/clock_trim.tcl RUN_LOG_NAME_STEM=5_5_clock_trim && \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_clock_trim_after \
	    ECO_ODB=5_5_clock_trim.odb ECO_SDC=5_5_clock_trim.sdc ECO_SPEF=5_5_clock_trim_after && \
	  $(STAMP) record trim; fi

# Final database, GDS and reports from the trimmed route
final: trim
	@if $(STAMP) check final; then true; else \
	  cp $(RESULTS)/5_5_clock_trim.odb $(RESULTS)/6_1_fill.odb && cp $(RESULTS)/5_5_clock_trim.sdc $(RESULTS)/6_1_fill.sdc && \
	  $(FLOW) do-6_final.sdc do-6_report do-gds && $(STAMP) record final; fi

# Rebuild to GDS, sign off, then run the project's own checks on the final database
# The sustained 256-QAM workload gets the full run. The shift workload changes only the
# power and drop figures, so its run takes those two checks alone.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the full run.
SIGNOFF_OUT = $(CURDIR)/$(FLOW_WORK)/signoff
SIGNOFF_FLAGS ?=
signoff: final
	status=0; \
	signoff run signoff/yacuiba_bicm.toml -j 8 -D power=func -D results=$(FLOW_WORK)/results/ihp-sg13g2/yacuiba_bicm/$(FLOW_VARIANT) \
	  --out $(SIGNOFF_OUT)/yacuiba_bicm-func $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/yacuiba_bicm.toml -j 8 -D power=shift -D results=$(FLOW_WORK)/results/ihp-sg13g2/yacuiba_bicm/$(FLOW_VARIANT) \
	  --only power,ir --out $(SIGNOFF_OUT)/yacuiba_bicm-shift || status=1; \
	$(MAKE) -k --no-print-directory own-checks FLOW_WORK=$(FLOW_WORK) || status=1; \
	exit $$status

# The project's own checks on the final database
# Each check is a target of its own, so that with -k one failure leaves the others to run.
FINAL_VIEWS = $(CURDIR)/$(FLOW_WORK)/views
own-checks: own-floorplan own-netlist own-clock own-wells

own-floorplan: final
	$(MAKE) --no-print-directory check-floorplan FLOW_WORK=$(FLOW_WORK)

own-netlist: final
	$(MAKE) --no-print-directory scan-sim scan-func-sim mbist-sim reset-sim RESULTS=$(RESULTS) SIM_ODB=6_final.odb

own-clock: final
	$(MAKE) --no-print-directory views-spef RESULTS=$(RESULTS) VIEWS_DIR=$(FINAL_VIEWS)
	$(MAKE) --no-print-directory clock-report RESULTS=$(RESULTS) CLOCK_ODB=6_final.odb \
	  SPEF_SLOW=$(FINAL_VIEWS)/yacuiba_bicm_slow.spef SPEF_FAST=$(FINAL_VIEWS)/yacuiba_bicm_fast.spef \
	  CLOCK_LOGS=$(CURDIR)/$(FLOW_WORK)/clock_final

own-wells: final
	$(MAKE) --no-print-directory bank-wells RESULTS=$(RESULTS)
