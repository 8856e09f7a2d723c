# Bank column geometry

# Return the bank columns' places from the core outline
# The bit-bank column holds four facing pairs flush with the north edge, pitched by their
# channel, and leaves the south strip below. The cell-bank column spans the whole core
# height with its pairs abutting, so that its channels take all the height that its
# banks leave. Each of those channels carries two banks' write data, bit masks and read
# data past the column, and at the bit banks' pitch they overflowed in global routing.
proc bank_geometry {} {
  set block [ord::get_db_block]
  set database [ord::get_db]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set site [core_site]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  set bit_master [$database findMaster $::env(BIT_BANK)]
  set cell_master [$database findMaster $::env(CELL_BANK)]
  set bit_width [$bit_master getWidth]
  set bit_height [$bit_master getHeight]
  set cell_width [$cell_master getWidth]
  set cell_height [$cell_master getHeight]
  set channel [expr {round($::env(BIT_BANK_CHANNEL) * $dbu)}]
  set gap [expr {round(2 * $::env(MACRO_HALO) * $dbu)}]

  # Stack the pairs down from the north edge on whole rows
  set pair_pitch [bank_pair_pitch]
  set upper_offset [expr {int(ceil(double($bit_height + $channel) / $row_height)) * $row_height}]
  set core_bottom [$core yMin]
  set core_top [$core yMax]
  set first_pair [expr {$core_top - 4 * $pair_pitch + $gap}]
  set first_pair [expr {$core_bottom + (($first_pair - $core_bottom) / $row_height) * $row_height}]
  if {$first_pair < $core_bottom} {
    utl::error FLW 903 "The core is too short for four bank pairs"
  }
  set cell_pitch [expr {(($core_top - $core_bottom) / 4 / $row_height) * $row_height}]
  set pairs {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set bottom [expr {$first_pair + $pair * $pair_pitch}]
    set upper_bit [expr {$bottom + $upper_offset}]
    set cell_bottom [expr {$core_bottom + $pair * $cell_pitch}]
    set upper_cell [expr {$cell_bottom + (($cell_pitch - $cell_height) / $row_height) * $row_height}]
    lappend pairs [dict create \
      bottom $bottom \
      bit_channel [list [expr {$bottom + $bit_height}] $upper_bit] \
      cell_bottom $cell_bottom \
      cell_channel [list [expr {$cell_bottom + $cell_height}] $upper_cell] \
      bit_upper $upper_bit \
      cell_upper $upper_cell]
  }

  # Put the columns on the site grid against the west and east edges
  set bit_left [$core xMin]
  set cell_left [expr {[$core xMax] - $cell_width}]
  set cell_left [expr {[$core xMin] + (($cell_left - [$core xMin]) / $site_width) * $site_width}]

  return [dict create dbu $dbu pairs $pairs \
    bit_left $bit_left bit_right [expr {$bit_left + $bit_width}] \
    cell_left $cell_left cell_right [expr {$cell_left + $cell_width}] \
    bit_height $bit_height cell_height $cell_height \
    south_strip [list $core_bottom $first_pair]]
}

# Return instances of a master in natural name order
proc bank_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Return the placement site of the standard cells
proc core_site {} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site != "NULL"} {
      return $site
    }
  }
  utl::error FLW 902 "Site $::env(PLACE_SITE) not found"
}

# Return the pitch of the bank pairs in database units
# A pair is two bit banks with the channel between them, each bank on a row boundary,
# plus two halos to the next pair.
proc bank_pair_pitch {} {
  set database [ord::get_db]
  set site [core_site]
  set row_height [$site getHeight]
  set dbu [[$database getTech] getDbUnitsPerMicron]
  set bit_height [[$database findMaster $::env(BIT_BANK)] getHeight]
  set channel [expr {round($::env(BIT_BANK_CHANNEL) * $dbu)}]
  set gap [expr {round(2 * $::env(MACRO_HALO) * $dbu)}]
  set upper_offset [expr {int(ceil(double($bit_height + $channel) / $row_height)) * $row_height}]
  return [expr {int(ceil(double($upper_offset + $bit_height + $gap) / $row_height)) * $row_height}]
}
