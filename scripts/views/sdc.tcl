# Constraints of one mode

# Read the routed design at the slow and fast corners
# The port delays count from a register near the mean clock arrival at both corners.
source [file join [file dirname [info script]] load_timing.tcl]

# Read the mode's constraints with the tree built
set mode $::env(VIEWS_MODE)
puts "Views: $mode constraints"
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$mode.sdc
write_sdc -no_timestamp $::env(VIEWS_DIR)/${design}_$mode.sdc
