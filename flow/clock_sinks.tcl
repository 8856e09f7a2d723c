# Clock sink arrivals of a placed or routed tree, as the session's timer sees them

# A sink is an SRAM or a register other than a clock gate, reached at one of its clock pins
set clock_sink_pin_names {CLK A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

proc is_clock_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && ![is_clock_gate $inst])}]
}

# Return the first of the named pins that a cell has, or an empty string
proc first_iterm {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  return [first_iterm $inst {A CLK}]
}

proc clock_output {inst} {
  return [first_iterm $inst {X GCLK}]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc pin_has_clock {iterm clock_name} {
  foreach clock [get_property [get_pins [$iterm getName]] clocks] {
    if {[get_name $clock] eq $clock_name} {
      return 1
    }
  }
  return 0
}

# Return the leaf groups of a clock: each stage that drives sinks, with its sinks' arrivals
# The result is a list of {driver {{arrival iterm} ...}}.
proc clock_leaf_groups {clock_name} {
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_net_driver $net]
    if {$driver eq ""} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_clock_sink [$iterm getInst]]} continue
      if {[[$iterm getMTerm] getName] ni $::clock_sink_pin_names} continue
      if {![pin_has_clock $iterm $clock_name]} continue
      lappend sinks [list [pin_arrival $iterm] $iterm]
    }
    if {[llength $sinks]} {
      lappend groups [list $driver $sinks]
    }
  }
  return $groups
}

# Print the first, median and last sink arrival of a clock and return the median
proc report_clock_spread {clock_name label} {
  set times {}
  foreach group [clock_leaf_groups $clock_name] {
    foreach sink [lindex $group 1] {
      lappend times [lindex $sink 0]
    }
  }
  if {![llength $times]} {
    error "clock $clock_name reaches no sink"
  }
  set sorted [lsort -real $times]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "Clock spread %s: %s %d sinks, %.3f to %.3f ns, median %.3f, skew %.3f ns" $label $clock_name \
          [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $median \
          [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  return $median
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pad a stage's own sinks with a chain of buffers
# The pads stand beside the stage when it drives an SRAM, since a macro's centre has no
# row, and beside the sinks otherwise. Their names start with the caller's pad_prefix.
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
set pad_delay $::env(CLOCK_PAD_DELAY)
set padded 0
proc pad_sinks {driver sinks steps} {
  set x 0.0
  set y 0.0
  set on_block 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set on_block 1
    }
    lassign [inst_centre $inst] sink_x sink_y
    set x [expr {$x + double($sink_x) / [llength $sinks]}]
    set y [expr {$y + double($sink_y) / [llength $sinks]}]
  }
  if {$on_block} {
    lassign [inst_centre $driver] x y
  }
  set block [ord::get_db_block]
  set source [[clock_output $driver] getNet]
  for {set step 0} {$step < $steps} {incr step} {
    set pad [odb::dbInst_create $block $::pad_master "${::pad_prefix}_${::padded}_$step"]
    set pad_net [odb::dbNet_create $block "${::pad_prefix}net_${::padded}_$step"]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $source
    [$pad findITerm X] connect $pad_net
    $pad setLocation [expr {round($x) - [$::pad_master getWidth] / 2}] [expr {round($y) - [$::pad_master getHeight] / 2}]
    $pad setPlacementStatus PLACED
    set source $pad_net
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $source
  }
  incr ::padded
}
