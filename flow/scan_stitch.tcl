# Scan chain stitching

source [file join [file dirname [info script]] scan_groups.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains_per_group $::env(SCAN_CHAINS_PER_GROUP)
set group_count $::env(SCAN_GROUPS)
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

# Collect the scan flops of each group, and the APB registers among them
set gates [group_gates]
set ::scan_apb_flops [dict create]
set ::scan_link_delays 0
set members [dict create]
for {set group 0} {$group < $group_count} {incr group} {
  dict set members $group {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL" || ![scan_flop_master [[$inst getMaster] getName]]} {
    continue
  }
  set group [flop_group $inst $gates]
  if {$group < 0} {
    utl::error FLW 911 "Scan flop [$inst getName] hangs under no group gate"
  }
  if {[flop_on_test_clock $inst]} {
    dict set ::scan_apb_flops [$inst getName] 1
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend members $group [list $inst [expr {$y / $band}] $x]
}

# Return the net on a flop's Q, creating one where Q is open
proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# Return a chain whose last flop is no synchroniser's first stage and no APB register
# A chain's last flop drives its scan_out port in function too, so a first stage there
# leaves a synchroniser with a second load, and an APB register puts pclk data on a port
# that the chip reads against clk, which sign-off's crossing check refuses.
proc safe_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    if {![string match $::env(SCAN_SYNC_FIRST_STAGE) $name] && ![dict exists $::scan_apb_flops $name]} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $chain
  }
  set safe [lindex $chain $index]
  return [linsert [lreplace $chain $index $index] end $safe]
}

# Put a delay cell ahead of a flop's scan input, and return the net that the input takes
# A link between an APB register and a core register is a crossing in function, so the
# flow's hold repair never sees it, while shift mode clocks both ends from clk through
# different branches. Run r06 missed hold on such links by up to 0.18 ns at the fast corner.
proc scan_link_delay {inst net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_LINK_DELAY_CELL)]
  set name "[$inst getName]_scan_delay"
  set delay [odb::dbInst_create $block $master $name]
  set box [$inst getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $output
  incr ::scan_link_delays
  return $output
}

# Return a port's net, disconnecting an output port from its tie first
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[$bterm getIoType] == "OUTPUT" && $net != "NULL"} {
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set tie [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  return [$block findBTerm $name]
}

# Stitch each group's flops in serpentine order, cut into equal chains
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-6s %-7s %-13s %-13s %s" chain group length scan_in scan_out "first_flop last_flop"]
set total 0
dict for {group flops} $members {
  set ordered {}
  foreach row [lsort -integer -index 1 [lsort -integer -index 2 $flops]] {
    lappend ordered $row
  }

  # Reverse every other band to make a serpentine
  set serpentine {}
  set current_band ""
  set band_rows {}
  foreach row [concat $ordered [list {{} end 0}]] {
    if {[lindex $row 1] != $current_band} {
      if {[llength $band_rows] > 0} {
        if {$current_band % 2} {
          set band_rows [lreverse $band_rows]
        }
        foreach entry $band_rows {
          lappend serpentine [lindex $entry 0]
        }
      }
      set band_rows {}
      set current_band [lindex $row 1]
    }
    lappend band_rows $row
  }

  set length [llength $serpentine]
  incr total $length
  for {set k 0} {$k < $chains_per_group} {incr k} {
    set start [expr {($length * $k) / $chains_per_group}]
    set stop [expr {($length * ($k + 1)) / $chains_per_group - 1}]
    set chain [safe_chain_end [lrange $serpentine $start $stop]]
    set index [expr {$chains_per_group * $group + $k}]

    # Connect scan_in, the flop to flop links and scan_out
    set scan_in [port_net scan_in\[$index\]]
    set previous [$scan_in getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block scan_in\[$index\]]
      $scan_in connect $previous
    }
    set previous_apb ""
    foreach inst $chain {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      set apb [dict exists $::scan_apb_flops [$inst getName]]
      if {$previous_apb != "" && $apb != $previous_apb} {
        set previous [scan_link_delay $inst $previous]
      }
      $scan_data connect $previous
      set previous [output_net $inst]
      set previous_apb $apb
    }
    [port_net scan_out\[$index\]] connect $previous

    puts $report [format "%-6d %-6d %-7d %-13s %-13s %s %s" $index $group [llength $chain] \
      scan_in\[$index\] scan_out\[$index\] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts "Scan: chain $index of group $group holds [llength $chain] flops"
  }
}
close $report
puts "Scan: $::scan_link_delays delay cells on links between APB and core registers"

# Report the shift-group balance
dict for {group flops} $members {
  set share [expr {100.0 * [llength $flops] / $total}]
  puts [format "Scan: group %d holds %d flops (%.1f%% of %d)" $group [llength $flops] $share $total]
}
