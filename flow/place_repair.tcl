# Timing repair after placement

# Read the constraints again with the scan chains stitched
# The stage's copy was written at synthesis, before the scan data pins existed.
read_sdc $::env(FLOW_SDC)

# Keep the fences through this step's legalisation
source [file join [file dirname [info script]] fence_legalise.tcl]

# Estimate the wires first, since the flow's step does so only after this script
estimate_parasitics -placement

# Repair slew, capacitance and fanout once more
# The legalisation stage's repair builds fanout trees in the same pass that checks slew,
# and left 1,529 pins over the slew limit in run r06: the bit banks' shared address, data
# and mask nets each hung on one sg13g2_buf_1 over 1.4 mm of the bank column (2.7 ns
# estimated, 6.9 ns extracted, against the banks' 0.60 ns). A second pass buffers them.
repair_design_helper

# Repair setup and then hold with the project's margins
# The flow's own step repairs without margins afterwards and finds little left.
repair_timing_helper -setup
repair_timing_helper -hold
