# ECO preparation: clock leaf balance and antenna repair on the routed design

# The antenna repair rewires every net it gives a diode. In run r26 it took 659 diodes on
# about 300 nets after the timing repair, and those nets' new routes were never timed:
# the mode-entry net behind _48140_ went round the bottom bit bank by the west edge and
# read 355 fF against 128 fF estimated. Here the diodes go in first, the result is
# extracted, and the timing repair then works on the wires that stay.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_common.tcl]
read_corner_spefs 5_4_eco_before
snapshot_design

# Balance the clock leaves on the extracted tree
source [file join [file dirname [info script]] clock_eco.tcl]
legalise_changed_cells
step_done "clock balance"

# Route the changed clock nets, then repair the antennas of every net
unwire_changed_nets
route_unwired_globally eco_prep
repair_antennas_locked
unwire_changed_nets
route_unwired_globally eco_prep_antennas
step_done "antenna repair on the global route"
route_in_detail 5_4_eco_prep 2
write_stage 5_4_eco_prep
