# Yacuiba-BICM flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_ROOT)/flow
SRAM_ROOT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export BIT_BANK = RM_IHPSG13_2P_256x32_c2_bm_bist
export CELL_BANK = RM_IHPSG13_1P_256x64_c2_bm_bist

# Design
export DESIGN_NAME = yacuiba_bicm
export DESIGN_NICKNAME = yacuiba_bicm
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/flow.sdc
export NUM_CORES = 12

# Macros
export ADDITIONAL_LEFS = $(SRAM_ROOT)/lef/$(BIT_BANK).lef \
                         $(SRAM_ROOT)/lef/$(CELL_BANK).lef
export ADDITIONAL_GDS = $(SRAM_ROOT)/gds/$(BIT_BANK).gds \
                        $(SRAM_ROOT)/gds/$(CELL_BANK).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_ROOT)/lib/$(BIT_BANK)_slow_1p08V_125C.lib \
                              $(SRAM_ROOT)/lib/$(CELL_BANK)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_ROOT)/lib/$(BIT_BANK)_fast_1p32V_m55C.lib \
                              $(SRAM_ROOT)/lib/$(CELL_BANK)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_ROOT)/lib/$(BIT_BANK)_typ_1p20V_25C.lib \
                             $(SRAM_ROOT)/lib/$(CELL_BANK)_typ_1p20V_25C.lib

# Corners
# Synthesis maps against the slow corner, which sets the clock.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# Outline of the frozen RTL at 53% starting utilisation (derived in the plan)
export CORE_AREA = 10.080 11.340 2561.760 1606.500
export DIE_AREA = 0 0 2571.840 1617.840
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export BIT_BANK_CHANNEL = 90
export MACRO_HALO = 10
export MACRO_PLACE_HALO = 10 10

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PDN_POWER_MW = 100
export PDN_TAPS = 5
export PDN_SUPPLY_VOLTS = 1.08
export PDN_DROP_BUDGET_MV = 17.3
# TopMetal1 carries no signals, so it takes half its planned 7 mV. The other half is
# left to the rails around the clock gates, which draw their whole clock net's current
# until the tree is built.
export PDN_TOP_BUDGET_MV = 3.5
export PDN_LATERAL_BUDGET_MV = 6
export PDN_RAIL_VIA_COLUMNS = 4
export PWR_NETS_VOLTAGES = VDD 1.08
export GND_NETS_VOLTAGES = VSS 0.0

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/bank_halos.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/fence_legalise.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.08
export SCAN_CHAINS_PER_GROUP = 4
export SCAN_GROUPS = 4
export SCAN_BAND = 20
export SCAN_SYNC_FIRST_STAGE = *first_stage*
export SCAN_LINK_DELAY_CELL = sg13g2_dlygate4sd3_1
export BANK_FANOUT_BUFFER = sg13g2_buf_4

# Legalisation
# The detailed placer's improvement pass moves cells without regard to the fences.
export ENABLE_DPO = 0

# Timing repair
# The wire estimates take sign-off's corner scaling of the extracted parasitics.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
# Placement repair takes every failing endpoint, since the misses left after the RTL's
# re-timing are few and a partial repair left the worst of them untouched.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
# Design-rule repair keeps a fifth of each slew and capacitance limit in hand, since the
# extracted wires of run r06 read up to 2.5 times the placement estimate on the bank nets.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
# A hold margin of 0.05 ns left 7 endpoints at -0.02 ns in sign-off's extracted fast corner
# (run r06), so the flow keeps 0.1 ns.
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Clock tree
# The kit's fanout limit of 8 binds the tree's leaves. Buffers every 250 um instead of 100
# took the slow corner's insertion from 3.6 to 4.4 ns down to 3.1 to 3.8 ns, since each
# group tree spans the core and every level had two or three buffers in series.
# Dummy loads are left out, since the legaliser found no room for two of them beside the
# banks, and they only add capacitance to balance the leaves.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 250 \
                  -sink_clustering_size 8 -dont_use_dummy_load
# Each functional clock gate is split by location into clones of at most 8 flops within a
# 150 um half-perimeter. A clone whose estimated load passes 25 fF drives its flops through
# an sg13g2_buf_8 beside it.
export GATE_CLUSTER_SINKS = 8
export GATE_CLUSTER_SPAN = 150
export GATE_DIRECT_LOAD = 25
export GATE_BUFFER = sg13g2_buf_8
# Leaf stages more than 0.15 ns from the median sink arrival are moved off hops over 500 um
# to a stage within 400 um, or padded with 0.1 ns buffers
export CLOCK_BALANCE_TOLERANCE = 0.15
export CLOCK_BALANCE_HOP = 500
export CLOCK_BALANCE_RADIUS = 400
export CLOCK_PAD_BUFFER = sg13g2_buf_16
export CLOCK_PAD_DELAY = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The APB test clock is balanced by hand after the tree, with delay stages ahead of its gate
export APB_CLOCK_GATE = stagger.apb_gate.gate_cell
export APB_CLOCK_SELECT = scan_mode
export APB_CLOCK_DELAY_CELL = sg13g2_buf_2
export FLOW_SDC = $(PROJECT_ROOT)/flow/constraints/flow.sdc
# Hold in the scan modes is repaired after the tree on their own constraints, since the
# functional ones leave the reset bypass and the pin-timed scan ports out.
export SCAN_HOLD_MODES = shift capture

# Global route
# Decap cells are left out of the fill, since they break Metal1 spacing after routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl
# The kit's advice of 0.65, 0.5 and 0.15 speeds detailed routing, but here it left 7,190
# overflows at placement against 4,261 with 0.3, 0.3 and 0.1, nearly all of them over the
# cell-bank column, where only the macros' own gaps carry vertical wires.
export GRT_ADJUST_METAL2 = 0.3
export GRT_ADJUST_METAL3 = 0.3
export GRT_ADJUST_UPPER = 0.1
# Five congestion iterations left nets whose sinks lie in two bank channels running straight
# over the banks between them, where no vertical track is free, and the detailed router
# left them shorted to the banks' supply pins. With the narrow rail via stacks, thirty
# iterations route every net round the banks in about a minute.
# The route must end without overflow, so a congested global route stops the run there.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose

# Slew and capacitance are repaired again on the global route's wires
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl

# Antennas are repaired after detailed routing only. After global routing the repair spent
# over 30 minutes rerouting round the remaining overflows after placing 576 diodes.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Detailed route
# The router's later iterations slowed to 15 to 20 minutes each in run r06 while the count
# fell from 559 after the tenth to 271 after the sixteenth, so the route stops after the
# twelfth.
export DETAILED_ROUTE_END_ITERATION = 12
# The router's incremental passes after an edit of the routed design stopped with
# non-orthogonal wires at bank pins (DRT-1010) in a trial on run r06's route, and the
# stage writes its database only at its end, so antenna repair does not run in it.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Timing is repaired at global route too. Run r08 read -0.79 ns there and -1.85 ns on the
# extracted route, where chains of fanout buffers and small gates drove the banks' long
# channel nets, so the routed wires cost more than the tree stage's estimate had shown.
export SKIP_INCREMENTAL_REPAIR = 0
# Routed design repair
# Before the timing repair, the clock tree is balanced on its extraction against the median
# sink arrival (flow/clock_eco.tcl). A group gate whose sinks' median stands over 0.1 ns
# after it loses single-load buffers above it. Then groups whose sinks start more than
# 0.20 ns before the median are padded with the tree stage's 0.1 ns buffers, an SRAM's read
# registers with it, and groups that end more than 0.28 ns after it are pulled towards
# 0.10 ns after it by trimming a single-load buffer chain above them or by moving their
# gate clone or leaf buffer to a stage of the same gate branch within 500 um whose own
# sinks stay inside the window. The window of 0.48 ns leaves room under the 0.6 ns skew
# limit for the route's own change.
export CLOCK_ECO_EARLY = 0.20
export CLOCK_ECO_LATE = 0.28
export CLOCK_ECO_TARGET = 0.10
export CLOCK_ECO_RADIUS = 500
# The repair runs twice, the second time on the first one's extraction with half of each
# slew and capacitance limit kept in hand. On trial e4 the first repair's own nets read up
# to twice their placement estimate once routed: gate enable trees along the south edge
# reached 480 fF against 300 fF and the worst setup -0.562 ns. A second repair with those
# margins on trial e4's route left no slew pin, one capacitance pin and no setup miss
# outside the flow's own scan enable paths (trial e5).
export ECO_SECOND_SLEW_MARGIN = 50
export ECO_SECOND_CAP_MARGIN = 50
# Clock trim
# After the repair, clk pins that stand more than 0.55 ns before the latest sink are padded
# on their own (flow/clock_trim.tcl), which leaves 0.05 ns under the 0.6 ns skew limit for
# the difference between the stage's extraction and sign-off's corner parasitics (0.030 ns on
# run r32's earliest pin).
export CLOCK_TRIM_SKEW = 0.55
