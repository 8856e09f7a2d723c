# Global route at placement

# Read the slow corner and the placed design
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/$::env(BIT_BANK)_slow_1p08V_125C.lib
read_liberty $sram_lib/$::env(CELL_BANK)_slow_1p08V_125C.lib
read_db $::env(RESULTS_DIR)/$::env(GRT_PLACE_ODB)
# Read the flow's constraints afresh, since the stage's copy was written before the
# scan flops existed and lacks the exceptions on their scan data pins
read_sdc [file join [file dirname [info script]] constraints flow.sdc]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Route with the layers and adjustments of the flow's global route
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] global_route_layers.tcl]
global_route -congestion_report_file $::env(REPORTS_DIR)/grt_place_congestion.rpt \
  -allow_congestion -congestion_iterations 30 -verbose

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
