# Channel fences

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Return a bank's wrapper prefix, its instance name up to the last hierarchy dot
proc wrapper_prefix {bank} {
  set name [$bank getName]
  return [string range $name 0 [string last . $name]]
}

# Return whether a bank's pin edge faces a channel edge
# The macro pins are on the south edge of the master, so an MX bank faces north.
proc pins_face {bank edge_y} {
  set box [$bank getBBox]
  if {[$bank getOrient] == "MX"} {
    return [expr {[$box yMax] == $edge_y}]
  }
  return [expr {[$box yMin] == $edge_y}]
}

# Fence each channel between two facing banks for those banks' wrappers
# Only the wrappers' own cells may sit in a channel, so the only nets that enter it are
# the wrappers' ports, and no other net needs to cross a bank where Metal1 to Metal4 are
# blocked.
set channel 0
foreach master [list $::env(BIT_BANK) $::env(CELL_BANK)] {
  set column [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [bank_instances $master]]
  foreach {lower upper} $column {
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set channel_bottom [$lower_box yMax]
    set channel_top [$upper_box yMin]
    if {![pins_face $lower $channel_bottom] || ![pins_face $upper $channel_top]} {
      utl::error FLW 940 "Banks [$lower getName] and [$upper getName] do not face their channel"
    }

    # Keep the fence clear of the halos and on whole rows and sites
    set bottom [expr {$channel_bottom + $halo}]
    set bottom [expr {[$core yMin] + int(ceil(double($bottom - [$core yMin]) / $row_height)) * $row_height}]
    set top [expr {$channel_top - $halo}]
    set top [expr {[$core yMin] + (($top - [$core yMin]) / $row_height) * $row_height}]
    set left [expr {min([$lower_box xMin], [$upper_box xMin])}]
    set left [expr {[$core xMin] + int(ceil(double($left - [$core xMin]) / $site_width)) * $site_width}]
    set right [expr {max([$lower_box xMax], [$upper_box xMax])}]
    set right [expr {[$core xMin] + (($right - [$core xMin]) / $site_width) * $site_width}]

    # Create the exclusive region and its group
    set name "channel_$channel"
    incr channel
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]

    # Add every cell of the two wrappers
    set members 0
    foreach bank [list $lower $upper] {
      set prefix [wrapper_prefix $bank]
      foreach inst [$block getInsts] {
        if {$inst == $bank || [string first $prefix [$inst getName]] != 0} {
          continue
        }
        $group addInst $inst
        incr members
      }
    }
    puts [format "Fences: %s %.1f %.1f %.1f %.1f holds %d cells of %s and %s" $name \
      [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
      [expr {double($right) / $dbu}] [expr {double($top) / $dbu}] $members \
      [wrapper_prefix $lower] [wrapper_prefix $upper]]
    if {$members == 0} {
      utl::error FLW 941 "Fence $name found no wrapper cells"
    }
  }
}

# Add the wrappers' logic that synthesis renamed
source [file join [file dirname [info script]] fence_members.tcl]
