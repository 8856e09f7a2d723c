# Timing repair after placement

# Read the constraints again with the scan chains stitched
# The stage's copy was written at synthesis, before the scan data pins existed.
read_sdc $::env(FLOW_SDC)

# Keep the fences through this step's legalisation
source [file join [file dirname [info script]] fence_legalise.tcl]

# Estimate the wires first, since the flow's step does so only after this script
estimate_parasitics -placement

# Repair setup and then hold with the project's margins
# The flow's own step repairs without margins afterwards and finds little left.
repair_timing_helper -setup
repair_timing_helper -hold
