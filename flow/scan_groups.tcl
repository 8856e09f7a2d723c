# Shift groups of the flops

# Return the instance terminal that drives a net, or nothing for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the group gates as a dict from instance to group
# The group gates are the clock gates fed straight from the clock port. Gate g carries
# group[g] in its name, and the APB test-clock gate, which has no index, belongs to group 3.
proc group_gates {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set gates [dict create]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL)} {
      continue
    }
    if {[regexp {group\\?\[([0-9]+)\\?\]} [$inst getName] -> group]} {
      dict set gates $inst $group
    } else {
      dict set gates $inst 3
    }
  }
  return $gates
}

# Return the group of a flop by tracing its clock back to a group gate, or -1
proc flop_group {inst gates} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return -1
    }
    set driver [net_driver $net]
    if {$driver == ""} {
      return -1
    }
    set gate [$driver getInst]
    if {[dict exists $gates $gate]} {
      return [dict get $gates $gate]
    }
    set master [[$gate getMaster] getName]
    # Follow the test side of the APB clock mux, which scan mode selects
    if {[string match sg13g2_mux2_* $master]} {
      set iterm [$gate findITerm A1]
    } elseif {[string match sg13g2_*gcp_* $master]} {
      set iterm [$gate findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$gate findITerm A]
    } else {
      return -1
    }
  }
  return -1
}

# Return true for a flop clocked through the APB clock mux, that is by pclk in function
proc flop_on_test_clock {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver == ""} {
      return 0
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return 1
    } elseif {[string match sg13g2_*gcp_* $master]} {
      set iterm [$gate findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$gate findITerm A]
    } else {
      return 0
    }
  }
  return 0
}

# Return true for a flop that may take part in a chain
proc scan_flop_master {master_name} {
  foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    if {$master_name == $plain || $master_name == $scan} {
      return 1
    }
  }
  return 0
}
