# Bank keep-outs at global placement

# Move every cell whose centre lies in a bank's keep-out to the nearest keep-out edge
# The placer spreads cells by density over bins wider than the 10 um halo, so it leaves
# cells in the keep-outs. Moving them out here keeps the global placement, which the
# early sign-off reads, as legal as the detailed one.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]

# Collect the keep-outs and block them for legalisation
# Each keep-out is a ring of four blockages around its bank, like the bank's own halo.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  lappend keepouts [list $left $bottom $right $top]
  odb::dbBlockage_create $block $left $bottom $right [$box yMin]
  odb::dbBlockage_create $block $left [$box yMax] $right $top
  odb::dbBlockage_create $block $left [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] $right [$box yMax]
}

# Return the number of cells moved out of the keep-outs in one pass
proc clear_keepouts {keepouts core} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "BLOCK" || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach keepout $keepouts {
      lassign $keepout left bottom right top
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
        continue
      }

      # Pick the nearest edge that leads into the core
      set best ""
      foreach {side distance} [list \
        left [expr {$x - $left}] right [expr {$right - $x}] \
        bottom [expr {$y - $bottom}] top [expr {$top - $y}]] {
        if {($side == "left" && $left - $width < [$core xMin]) ||
            ($side == "right" && $right + $width > [$core xMax]) ||
            ($side == "bottom" && $bottom - $height < [$core yMin]) ||
            ($side == "top" && $top + $height > [$core yMax])} {
          continue
        }
        if {$best == "" || $distance < [lindex $best 1]} {
          set best [list $side $distance]
        }
      }
      switch [lindex $best 0] {
        left { set x [expr {$left - $width / 2 - 1}] }
        right { set x [expr {$right + $width / 2 + 1}] }
        bottom { set y [expr {$bottom - $height / 2 - 1}] }
        top { set y [expr {$top + $height / 2 + 1}] }
      }
      $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      incr moved
      break
    }
  }
  return $moved
}

# Move the intruders, again for any that landed in a neighbouring keep-out
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved [clear_keepouts $keepouts $core]
  puts "Keep-outs: pass $pass moved $moved cells out of [llength $keepouts] bank keep-outs"
  if {$moved == 0} {
    break
  }
}
