# Clock trim on the repaired route

# The ECO stage's balance pads an early SRAM group only as far as the SRAM's read registers
# can follow inside its window. In run r32 that left one SRAM clock pin
# (bit_bank[0].bank.macro/B_BIST_CLK, 2.259 ns at the slow corner) 0.626 ns before the
# latest sink, with the next sink at 2.389 ns. Here every clk pin that stands further before
# the latest sink than CLOCK_TRIM_SKEW is padded on its own, on the repaired route's
# extraction, and hold is repaired only where the pads break it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] eco_common.tcl]
read_corner_spefs 5_4_eco_after
snapshot_design
source [file join [file dirname [info script]] clock_sinks.tcl]
set pad_prefix clktrimpad
set_case_analysis 0 [get_ports scan_mode]

# Find the latest sink and the floor below it
set groups [clock_leaf_groups clk]
set latest 0.0
foreach group $groups {
  foreach sink [lindex $group 1] {
    set latest [expr {max($latest, [lindex $sink 0])}]
  }
}
set floor [expr {$latest - $::env(CLOCK_TRIM_SKEW)}]
puts [format "Clock trim: latest sink at %.3f ns, pins before %.3f ns are padded" $latest $floor]

# Pad each stage's pins below the floor
set trimmed 0
foreach group $groups {
  lassign $group driver sinks
  set early {}
  set first $latest
  foreach sink $sinks {
    lassign $sink arrival iterm
    if {$arrival < $floor} {
      lappend early $iterm
      set first [expr {min($first, $arrival)}]
    }
  }
  if {![llength $early]} continue
  set steps [expr {int(ceil(($floor - $first) / $pad_delay))}]
  pad_sinks $driver $early $steps
  incr trimmed [llength $early]
  puts [format "Clock trim: %s padded with %d buffers on %d pins from %.3f ns (%s)" [$driver getName] \
          $steps [llength $early] $first [join [lmap iterm $early {$iterm getName}] ", "]]
}
puts "Clock trim: $trimmed pins padded"
step_done "clock trim"

# Repair hold where the pads broke it
# The new nets are estimated from placement, with the flow's routed-design check held off
# as in flow/eco.tcl.
est::set_parasitics_src placement
rename design_is_routed design_is_routed_flow
proc design_is_routed {args} {
  return 0
}
set hold_before [worst_slack -min]
puts [format "Clock trim: worst hold %.3f ns after the pads (estimated)" $hold_before]
if {$hold_before < 0} {
  repair_timing_helper -hold
  puts [format "Clock trim: worst hold %.3f ns after hold repair (estimated)" [worst_slack -min]]
}
rename design_is_routed ""
rename design_is_routed_flow design_is_routed
step_done "hold check"

# Route the changed nets
legalise_changed_cells
unwire_changed_nets
route_unwired_globally 5_5_clock_trim
step_done "global route"
route_in_detail 5_5_clock_trim 2
write_stage 5_5_clock_trim
