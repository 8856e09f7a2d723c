# Post-route repair

# The session reads the database of ECO_IN with the extracted parasitics ECO_IN_SPEF and
# writes ECO_OUT: the first pass takes the preparation's database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] eco_common.tcl]
read_corner_spefs $::env(ECO_IN_SPEF)
snapshot_design

# Repair design rules, setup and hold on the extracted wires
# Nets that the repairs change are estimated from placement. With the detailed route as
# the source, the resizer builds its trees from global routes, which this session does
# not have, and stops (RSZ-0074). repair_timing takes that source on any routed design,
# so the check is held off while it runs. An incremental global route cannot be open
# during the repairs either, since it loses the pins that the setup repair swaps (GRT-0703).
est::set_parasitics_src placement
rename design_is_routed design_is_routed_flow
proc design_is_routed {args} {
  return 0
}

# Lift the scan_mode case for the design-rule repair
# repair_design skips a net that is constant under case analysis, so the inverted scan_mode
# net of the reset logic kept 3.5 ns of slew behind its sg13g2_inv_1, which sign-off
# counts in every mode.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
step_done "design-rule repair"
# Repair setup with a margin
# The changed nets are estimated from placement, and on run r14's route the repair's estimate
# of -0.089 ns read -0.292 ns once extracted, so the repair aims 0.2 ns beyond zero.
set ::env(SETUP_SLACK_MARGIN) 0.2
repair_timing_helper -setup
step_done "setup repair"
repair_timing_helper -hold
step_done "hold repair"
rename design_is_routed ""
rename design_is_routed_flow design_is_routed
puts "ECO: estimated after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

legalise_changed_cells
step_done "legalisation"
unwire_changed_nets
route_unwired_globally $::env(ECO_OUT)
step_done "global route"
repair_antennas_locked
unwire_changed_nets
route_unwired_globally $::env(ECO_OUT)_antennas
step_done "antenna repair on the global route"

# Run r19 left 3 of 27 nets after one antenna round on the detailed route, so up to three
# rounds are taken.
route_in_detail $::env(ECO_OUT) 3
write_stage $::env(ECO_OUT)
