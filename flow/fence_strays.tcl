# Fence members and strangers after a placement change

# Add the new cells that serve one channel to its fence
source [file join [file dirname [info script]] fence_members.tcl]

# Collect the fence of every group
set block [ord::get_db_block]
set core [$block getCoreArea]
set group_boxes [dict create]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach group [$region getGroups] {
      dict set group_boxes [$group getName] $entry
    }
  }
}

# Collect the bank columns with their keep-outs
set halo [expr {round($::env(MACRO_HALO) * [$block getDefUnits])}]
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set column [list [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
  if {[dict exists $columns $left]} {
    lassign [dict get $columns $left] right bottom top
    set column [list [expr {max($right, [lindex $column 0])}] [expr {min($bottom, [lindex $column 1])}] \
      [expr {max($top, [lindex $column 2])}]]
  }
  dict set columns $left $column
}

# Move each member into its fence and every other cell out of the bank columns
# The detailed placer moves a cell only so far, and a stranger in an east-column channel
# lies further than that from the nearest free row. Banks, keep-outs and fences fill the
# columns, so a stranger leaves sideways, past the column edge that faces the core.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved_in 0
set moved_out 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] getType] != "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  set group [$inst getGroup]
  if {$group != "NULL" && [dict exists $group_boxes [$group getName]]} {
    lassign [dict get $group_boxes [$group getName]] left bottom right top
    set new_x [expr {min(max([$box xMin], $left), $right - $width)}]
    set new_y [expr {min(max([$box yMin], $bottom), $top - $height)}]
    if {$new_x != [$box xMin] || $new_y != [$box yMin]} {
      $inst setLocation $new_x $new_y
      incr moved_in
    }
    continue
  }
  dict for {left column} $columns {
    lassign $column right bottom top
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    if {[$core xMax] - $right > $left - [$core xMin]} {
      set new_x [expr {$right + $site_width}]
    } else {
      set new_x [expr {$left - $width - $site_width}]
    }
    $inst setLocation $new_x [$box yMin]
    incr moved_out
    break
  }
}
puts "Fences: $moved_in members moved into their fences, $moved_out other cells moved out"
