# Bank placement

source [file join [file dirname [info script]] floorplan_geometry.tcl]

set block [ord::get_db_block]
set geometry [bank_geometry]
set dbu [dict get $geometry dbu]

# Place one bank with its lower left corner at a point
proc place_bank {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "Bank %-40s %-3s at %.3f %.3f" [$inst getName] $orientation \
    [expr {double($x) / [[ord::get_db_block] getDefUnits]}] \
    [expr {double($y) / [[ord::get_db_block] getDefUnits]}]]
}

# Find the banks
set bit_banks [bank_instances $::env(BIT_BANK)]
set cell_banks [bank_instances $::env(CELL_BANK)]
if {[llength $bit_banks] != 8 || [llength $cell_banks] != 8} {
  utl::error FLW 901 "Expected 8 bit banks and 8 cell banks, found [llength $bit_banks] and [llength $cell_banks]"
}

# Place the bit banks in facing pairs on the west edge
# The pins are on the south edge of the master, so the lower bank of each pair is
# mirrored (MX) and both pin edges face the shared channel.
set pair 0
foreach {lower upper} $bit_banks {
  set place [lindex [dict get $geometry pairs] $pair]
  place_bank $lower [dict get $geometry bit_left] [dict get $place bottom] MX
  place_bank $upper [dict get $geometry bit_left] [dict get $place bit_upper] R0
  incr pair
}

# Place the cell banks in facing pairs on the east edge
# A pair holds the banks of one parity in both halves of one lane's copy: banks 0 and 2
# (even), then 1 and 3 (odd). A write port of the pair writer serves one parity in either
# half, and the lane picks each parity's word from either half, so both the port's data
# and mask and the lane's read multiplexer stay within one channel. With the pairs by
# half (run r15), each port's 128 nets fanned out to two channels and each read
# multiplexer joined two, and global routing overflowed along the column's west edge.
set paired {}
foreach {bank0 bank1 bank2 bank3} $cell_banks {
  lappend paired $bank0 $bank2 $bank1 $bank3
}
set pair 0
foreach {lower upper} $paired {
  set place [lindex [dict get $geometry pairs] $pair]
  place_bank $lower [dict get $geometry cell_left] [dict get $place cell_bottom] MX
  place_bank $upper [dict get $geometry cell_left] [dict get $place cell_upper] R0
  incr pair
}

# Fence the channels for their banks' wrappers
source [file join [file dirname [info script]] channel_fences.tcl]
