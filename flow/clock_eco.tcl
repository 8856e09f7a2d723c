# Clock balance on the extracted tree of the routed design

# The tree stage balances the leaves on placement wires. On run r26's extracted slow corner
# the sinks spread from 2.279 to 3.090 ns: the sinks below group 1's gate had a median
# 0.2 ns after the rest, the SRAM clock pins of one bit bank stood 0.4 ns before the median,
# and the late end was flops behind gate clones and their drive buffers (0.36 ns below the
# leaf that the tree builder balanced them on), a few far leaves, and two stagger-phase
# registers behind the tree builder's delay chain.
# This step reads the sink arrivals on the extracted parasitics and, against their median,
#  - trims single-load buffers above a group gate whose sinks' median is late,
#  - trims buffers from a single-load chain above a late group, or moves the group's
#    top stage (a gate clone or a leaf buffer) to an earlier stage of the same gate branch
#    within a set radius, with at most 8 loads, and
#  - pads an early group with buffers between its stage and its sinks, and an SRAM's
#    read registers by as much as the SRAM,
# as long as every sink below the change stays inside the window.
source [file join [file dirname [info script]] clock_sinks.tcl]

set clock_name clk
set early_limit $::env(CLOCK_ECO_EARLY)
set late_limit $::env(CLOCK_ECO_LATE)
set late_target $::env(CLOCK_ECO_TARGET)
set dbu [$block getDefUnits]
set move_radius [expr {$::env(CLOCK_ECO_RADIUS) * $dbu}]
set pad_prefix clkecopad
set fanout_limit 8
# A new hop from a buffer's output costs about this much plus its wire
set hop_delay 0.04
set hop_delay_per_um 0.00015
# The new load slows the stage that takes it, and with it every sink below that stage. On
# the first trial (e4) three gate clones moved onto one sg13g2_buf_16 added 71 fF to its
# net and 0.04 ns to all its sinks, about 0.6 ps a femtofarad at the slow corner. A move
# counts a clock pin and 0.2 fF a micron of new wire.
set drive_ns_per_ff 0.0006
# A change that gains less than this is not made
set least_gain 0.03
# A group gate's subtree whose median sink stands more than this after the median is pulled in,
# and one whose latest sink ends after the window is pulled this far inside it
set group_tolerance 0.1
set gate_margin 0.05
set pin_ff 5.0
set wire_ff_per_um 0.2

proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc is_buffer {inst} {
  return [string match *buf* [[$inst getMaster] getName]]
}

# Name the gate or clock mux that a stage hangs below
proc gate_branch {inst} {
  for {set depth 0} {$depth < 80} {incr depth} {
    set iterm [clock_input $inst]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set driver [clock_net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return root
    }
    if {[is_clock_gate $driver] || [string match *mux* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
  return ""
}

# List the stages below a stage, itself included
proc stages_under {inst} {
  set found [list $inst]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set out [clock_output $current]
    if {$out eq "" || [$out getNet] eq "NULL"} continue
    foreach iterm [[$out getNet] getITerms] {
      set next [$iterm getInst]
      if {[$iterm isOutputSignal] || [is_clock_sink $next] || $next in $found} continue
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Measure the tree: the sinks' median and window, every stage's own sinks, every tree pin
# Each decision reads the tree as measured here and adds its own estimate of the new hop,
# since an edit leaves the changed nets without parasitics.
proc measure_tree {label} {
  set ::median [report_clock_spread $::clock_name $label]
  set ::low [expr {$::median - $::early_limit}]
  set ::high [expr {$::median + $::late_limit}]
  set ::target [expr {$::median + $::late_target}]
  set ::tree_arrivals [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![is_clock_sink [$iterm getInst]]} {
        dict set ::tree_arrivals [$iterm getName] [pin_arrival $iterm]
      }
    }
  }
  set ::groups [clock_leaf_groups $::clock_name]
  set ::group_span [dict create]
  foreach group $::groups {
    lassign $group driver sinks
    set times [lmap sink $sinks {lindex $sink 0}]
    dict set ::group_span $driver [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $sinks]
  }
}
proc tree_arrival {iterm} {
  return [dict get $::tree_arrivals [$iterm getName]]
}

# Connect a stage's clock input further up a chain of single-load buffers and remove them
# Of the chain's prefixes, the one whose gain comes nearest the wanted figure within the
# given range is taken. The gain applied is returned, or 0 when no prefix fits.
proc trim_chain {in gain_min gain_max gain_wanted} {
  set in_arrival [tree_arrival $in]
  set chain {}
  set net [$in getNet]
  set best_net ""
  set best_gain 0.0
  set best_error 1e9
  while {1} {
    set parent [clock_net_driver $net]
    if {$parent eq "" || ![is_buffer $parent] || [load_count $net] != 1} break
    set parent_in [clock_input $parent]
    if {$parent_in eq "" || [$parent_in getNet] eq "NULL"} break
    lappend chain $parent
    set net [$parent_in getNet]
    set driver [clock_net_driver $net]
    set hop [expr {$driver eq "" ? 0 : [distance [$in getInst] $driver] / $::dbu}]
    set gain [expr {$in_arrival - [tree_arrival $parent_in] - $::hop_delay - $::hop_delay_per_um * $hop}]
    if {$gain > $gain_max} break
    if {$gain >= $gain_min && abs($gain - $gain_wanted) < $best_error} {
      set best_net $net
      set best_gain $gain
      set best_error [expr {abs($gain - $gain_wanted)}]
      set best_chain $chain
    }
  }
  if {$best_net eq ""} {
    return 0
  }
  $in disconnect
  $in connect $best_net
  foreach buffer $best_chain {
    set out_net [[clock_output $buffer] getNet]
    dict set ::removed $buffer 1
    odb::dbInst_destroy $buffer
    if {[llength [$out_net getITerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  puts [format "Clock ECO: %s trimmed %d chain buffers, %.3f ns earlier" [[$in getInst] getName] [llength $best_chain] $best_gain]
  return $best_gain
}

# Measure in scan mode, where the APB registers take clk through the test clock mux
# In function the mux gives them pclk. Every other sink has the same clock in both modes.
set_case_analysis 1 [get_ports scan_mode]

# Balance the gates of the scan stagger on their sinks
# The tree builder balances the four group gates on placement wires. On run r26's extracted
# route the sinks below group 1's gate had a median 0.2 ns after the others', behind two
# single-load delay buffers of the builder's. The APB gate's delay chain puts its registers'
# mean at the core registers' mean, and its own spread then reached 3.070 ns in scan mode
# on run r27. A gate loses single-load buffers above it when its sinks' median stands more
# than the tolerance after the median or its latest sink after the window.
set removed [dict create]
measure_tree "before the clock ECO"
set shifted 0
foreach gate [$block getInsts] {
  if {![is_clock_gate $gate] || ![string match stagger.* [$gate getName]]} continue
  set times {}
  foreach stage [stages_under $gate] {
    if {[dict exists $group_span $stage]} {
      foreach sink [lindex [dict get $group_span $stage] 2] {
        lappend times [lindex $sink 0]
      }
    }
  }
  if {![llength $times]} continue
  set sorted [lsort -real $times]
  set offset [expr {[lindex $sorted [expr {[llength $sorted] / 2}]] - $median}]
  set over [expr {[lindex $sorted end] - $high}]
  puts [format "Clock ECO: %s sinks' median %.3f ns from the median, latest %.3f ns from the window" \
          [$gate getName] $offset $over]
  set wanted [expr {max($offset >= $group_tolerance ? $offset : 0.0, $over > 0 ? $over + $gate_margin : 0.0)}]
  if {$wanted < $least_gain} continue
  if {[trim_chain [clock_input $gate] $least_gain [expr {$wanted + 2 * $gate_margin}] $wanted] > 0} {
    incr shifted
  }
}
if {$shifted} {
  measure_tree "after the group balance"
}
puts [format "Clock ECO: window %.3f to %.3f ns, late groups aimed at %.3f ns" $low $high $target]

# Earliest and latest sink below a stage; with a limit, groups that end after it are left out
proc span_under {top {limit 1e9}} {
  set first 1e9
  set last -1e9
  foreach stage [stages_under $top] {
    if {[dict exists $::group_span $stage]} {
      lassign [dict get $::group_span $stage] stage_first stage_last
      if {$stage_last > $limit} continue
      set first [expr {min($first, $stage_first)}]
      set last [expr {max($last, $stage_last)}]
    }
  }
  return [list $first $last]
}

# Group the tree's buffers by gate branch
set branch_buffers [dict create]
foreach inst [$block getInsts] {
  set out [$inst findITerm X]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
  if {![is_buffer $inst]} continue
  dict lappend branch_buffers [gate_branch $inst] $inst
}

# Pull in the late groups
set slowed_by [dict create]
set last_under [dict create]
set trimmed 0
set moved 0
set kept 0
set handled {}
foreach group $groups {
  lassign $group driver sinks
  lassign [dict get $group_span $driver] first last
  if {$last <= $high} continue

  # The stage to change: the gate clone above a drive buffer, or the stage itself
  set top $driver
  set in [clock_input $driver]
  if {![is_clock_gate $driver] && $in ne "" && [$in getNet] ne "NULL"} {
    set parent [clock_net_driver [$in getNet]]
    if {$parent ne "" && [is_clock_gate $parent]} {
      set top $parent
    }
  }
  if {$top in $handled || [string match stagger.* [$top getName]]} continue
  lappend handled $top
  set in [clock_input $top]
  if {$in eq "" || [$in getNet] eq "NULL"} continue
  lassign [span_under $top] under_first under_last
  set in_arrival [tree_arrival $in]
  set gain_min [expr {max($under_last - $high, $least_gain)}]
  set gain_max [expr {$under_first - $low}]
  set gain_wanted [expr {min($under_last - $target, $gain_max)}]
  if {$gain_wanted < $gain_min} {
    puts [format "Clock ECO: %s kept, its sinks span %.3f to %.3f ns" [$top getName] $under_first $under_last]
    incr kept
    continue
  }

  # Trim a chain of single-load buffers above the stage
  if {[trim_chain $in $gain_min $gain_max $gain_wanted] > 0} {
    incr trimmed
    continue
  }

  # Move the stage to an earlier stage of its gate branch
  set branch [gate_branch $top]
  if {![dict exists $branch_buffers $branch]} {
    incr kept
    continue
  }
  set current_parent [clock_net_driver [$in getNet]]
  set excluded [stages_under $top]
  set best ""
  set best_error 1e9
  foreach stage [dict get $branch_buffers $branch] {
    if {[dict exists $removed $stage]} continue
    if {$stage eq $current_parent || $stage in $excluded} continue
    set out [$stage findITerm X]
    set loads [load_count [$out getNet]]
    if {$loads >= $fanout_limit} continue
    set hop [distance $stage $top]
    if {$hop > $move_radius} continue
    set penalty [expr {$drive_ns_per_ff * ($pin_ff + $wire_ff_per_um * $hop / $dbu)}]
    set slowed [expr {[dict exists $slowed_by $stage] ? [dict get $slowed_by $stage] : 0.0}]
    if {![dict exists $last_under $stage]} {
      dict set last_under $stage [lindex [span_under $stage $high] 1]
    }
    if {[dict get $last_under $stage] + $slowed + $penalty > $high} continue
    set gain [expr {$in_arrival - [tree_arrival $out] - $slowed - $penalty - $hop_delay \
                      - $hop_delay_per_um * $hop / $dbu}]
    if {$gain < $gain_min || $gain > $gain_max} continue
    set error [expr {abs($gain - $gain_wanted)}]
    if {$error < $best_error} {
      set best $stage
      set best_error $error
      set best_gain $gain
      set best_penalty $penalty
    }
  }
  if {$best eq ""} {
    puts [format "Clock ECO: %s kept, no stage within reach gives %.3f to %.3f ns" [$top getName] $gain_min $gain_max]
    incr kept
    continue
  }
  $in disconnect
  $in connect [[$best findITerm X] getNet]
  dict set slowed_by $best [expr {([dict exists $slowed_by $best] ? [dict get $slowed_by $best] : 0.0) + $best_penalty}]
  puts [format "Clock ECO: %s moved to %s, %.3f ns earlier" [$top getName] [$best getName] $best_gain]
  incr moved
}

# Find the stage and clock pin arrival of every sink
set sink_stage [dict create]
foreach group $groups {
  lassign $group driver sinks
  foreach sink $sinks {
    dict set sink_stage [[lindex $sink 1] getInst] [list $driver [lindex $sink 1] [lindex $sink 0]]
  }
}

# List the registers that an SRAM's data outputs drive directly
proc read_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || ![dict exists $::sink_stage $inst] || [[$inst getMaster] isBlock]} continue
      if {$inst ni $registers} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Pad the early SRAM groups together with the registers that take their read data
# The read path from a bit bank's clock to its read-data registers takes about 6.4 ns of the
# 7.14 ns period at the slow corner, so an SRAM clock pin moves later only as far as its
# read registers move with it. Those registers' own paths have over 2 ns in hand (run r26).
set repadded [dict create]
foreach group $groups {
  lassign $group driver sinks
  lassign [dict get $group_span $driver] first last
  set macros {}
  foreach sink $sinks {
    set inst [[lindex $sink 1] getInst]
    if {[[$inst getMaster] isBlock] && $inst ni $macros} {
      lappend macros $inst
    }
  }
  if {![llength $macros] || $first >= $low} continue
  set steps [expr {min(int(ceil(($low - $first) / $pad_delay)), int(floor(($high - $last) / $pad_delay)))}]
  set registers {}
  foreach macro $macros {
    foreach register [read_registers $macro] {
      if {$register ni $registers} {
        lappend registers $register
      }
    }
  }
  foreach register $registers {
    lassign [dict get $sink_stage $register] stage iterm arrival
    set steps [expr {min($steps, int(floor(($high - $arrival) / $pad_delay)))}]
  }
  if {$steps < 1} {
    puts [format "Clock ECO: %s kept, its sinks span %.3f to %.3f ns" [$driver getName] $first $last]
    continue
  }
  pad_sinks $driver [lmap sink $sinks {lindex $sink 1}] $steps
  set by_stage [dict create]
  foreach register $registers {
    lassign [dict get $sink_stage $register] stage iterm arrival
    dict lappend by_stage $stage $iterm
    dict set repadded $register 1
  }
  dict for {stage iterms} $by_stage {
    pad_sinks $stage $iterms $steps
  }
  puts [format "Clock ECO: %s padded with %d buffers, its sinks from %.3f ns, with %d read registers" \
          [$driver getName] $steps $first [llength $registers]]
}

# Pad the other early groups
foreach group $groups {
  lassign $group driver sinks
  lassign [dict get $group_span $driver] first last
  if {$first >= $low} continue
  set own {}
  set times {}
  foreach sink $sinks {
    set inst [[lindex $sink 1] getInst]
    if {![dict exists $repadded $inst] && ![[$inst getMaster] isBlock]} {
      lappend own [lindex $sink 1]
      lappend times [lindex $sink 0]
    }
  }
  if {![llength $own]} continue
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  if {$first >= $low} continue
  set steps [expr {min(int(ceil(($low - $first) / $pad_delay)), int(floor(($high - $last) / $pad_delay)))}]
  if {$steps < 1} {
    puts [format "Clock ECO: %s kept, its sinks span %.3f to %.3f ns" [$driver getName] $first $last]
    continue
  }
  pad_sinks $driver $own $steps
  puts [format "Clock ECO: %s padded with %d buffers, its sinks from %.3f ns" [$driver getName] $steps $first]
}

set_case_analysis 0 [get_ports scan_mode]

# Remove the tree buffers that the moves left without a load
set unloaded 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
    set net [$out getNet]
    if {[load_count $net] || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr unloaded
    set found 1
  }
}
puts "Clock ECO: $trimmed chains trimmed, $moved stages moved, $padded groups padded, $kept late stages kept, $unloaded unloaded buffers removed"
