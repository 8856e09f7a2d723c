# Procedures shared by the ECO sessions on a routed database

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set step_start [clock seconds]

# Print the run time of the step that has just ended
proc step_done {name} {
  set now [clock seconds]
  puts [format "ECO: %s took %d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Read the extracted parasitics of every corner from one SPEF stem
proc read_corner_spefs {stem} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::results/${stem}_$corner.spef
  }
}

# List a net's pins by name
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Record every cell's master and place and every net's pins
# The fillers are removed first and placed again before the database is written.
proc snapshot_design {} {
  remove_fillers
  set ::cells_before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::pins_before [dict create]
  foreach net [$::block getNets] {
    dict set ::pins_before [$net getName] [net_pins $net]
  }
}

# Legalise only the new and resized cells
# Every other cell is locked, so that its wires stay as routed.
proc legalise_changed_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name]
        && [lindex [dict get $::cells_before $name] 0] == [[$inst getMaster] getName]
        && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Remove the wires of every net whose pins changed or whose cells moved or were resized
proc unwire_changed_nets {} {
  set changed [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] != $now} {
      dict set changed $name 1
    }
  }
  set touched 0
  set unwired 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set redo [expr {![dict exists $::pins_before $name] || [dict get $::pins_before $name] != [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set redo 1
      }
    }
    if {!$redo} {
      continue
    }
    incr touched
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "ECO: [dict size $changed] cells added, moved or resized, $touched nets changed, $unwired wires removed"
}

# Route the nets without wires globally
# The global route covers only the nets without wires, and the detailed router keeps the
# wires that are left. Unlike the flow's first global route, this one may end congested:
# on trial e4 the route of 986 changed nets after the antenna repair kept one Metal5
# overflow after 30 iterations, which the detailed router then clears. A congested end is
# printed with its report.
proc route_unwired_globally {label} {
  set report $::reports/congestion_$label.rpt
  file delete $report
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $report
  if {[file exists $report] && [file size $report] > 0} {
    puts "ECO: global route $label ends congested, see $report"
  }
}

# Repair antennas with every placed cell locked
# The repair legalises its diodes inside the tool, and unlocked neighbours were pushed
# aside with their wires left behind. It removes the wires of each net it repairs, and
# the router needs as many passes for those as for the first route, so the diodes go in
# ahead of the detailed route and one route takes both.
proc repair_antennas_locked {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set repaired [repair_antennas -allow_congestion]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $repaired
}

# Route the changed nets in detail, then repair the antennas their wires still break
# The passes stop after the twelfth, as in the flow's detailed route.
proc route_in_detail {label rounds} {
  set route_args [list -output_drc $::reports/${label}_drc.rpt -verbose 1 -droute_end_iter 12]
  detailed_route {*}$route_args
  step_done "detailed route"
  for {set round 1} {$round <= $rounds} {incr round} {
    if {![repair_antennas_locked]} break
    detailed_route {*}$route_args
    step_done "antenna repair round $round on the detailed route"
  }
  check_antennas -report_file $::reports/${label}_antennas.log
}

# Fill, connect the new cells and write the database
proc write_stage {name} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::results/$name.odb
  file copy -force $::results/5_route.sdc $::results/$name.sdc
  step_done "fill and write"
}
