# Group clock gates at the flop mass

source [file join [file dirname [info script]] scan_groups.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the centre of the flop mass
set count 0
set x_sum 0.0
set y_sum 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
  set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  incr count
}
if {$count == 0} {
  utl::error FLW 930 "No placed flops to centre the group gates on"
}
set centre_x [expr {round($x_sum / $count)}]
set centre_y [expr {round($y_sum / $count)}]

# Find the points midway between neighbouring VDD and VSS TopMetal1 straps
# Each rail meets the TopMetal1 straps of its own net, so a gate midway between a VDD and
# a VSS strap has the shortest stretch of both rails to its supply.
set straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "TopMetal1"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $net_name]
      }
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]
set midpoints {}
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  if {[lindex $left 1] != [lindex $right 1]} {
    set x [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
    lappend midpoints [list $x [expr {abs($x - $centre_x)}]]
  }
}
set columns [lsort -integer [lmap point [lrange [lsort -integer -index 1 $midpoints] 0 3] {lindex $point 0}]]
if {[llength $columns] < 4} {
  utl::error FLW 931 "Found [llength $columns] strap midpoints for the four group gates"
}

# Put each group gate at its own midpoint, two rows apart from the next
# Before the tree is built each gate draws its whole group's clock current, so gates on
# one row pile that current onto one stretch of a Metal1 rail. Two rows apart, no two
# gates share a rail.
# The APB test-clock gate has no group index and stays beside the APB logic.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centre_row [expr {($centre_y - [$core yMin]) / $row_height}]
foreach {inst group} [group_gates] {
  if {![regexp {group\\?\[([0-9]+)\\?\]} [$inst getName]]} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {[lindex $columns $group] - $width / 2}]
  set y [expr {[$core yMin] + ($centre_row + 2 * $group - 3) * $row_height}]
  $inst setLocation $x $y
  puts [format "Group gates: %s at %.1f %.1f" [$inst getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
