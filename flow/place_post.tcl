# After global placement

# Move the group gates to the flop mass, then clear the bank keep-outs
source [file join [file dirname [info script]] group_gates.tcl]
source [file join [file dirname [info script]] keepout_clear.tcl]

# Buffer the shared bank inputs at each channel's mouth
source [file join [file dirname [info script]] bank_fanout.tcl]
