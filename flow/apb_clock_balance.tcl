# APB test clock balance

# The tree builder takes the APB gate for a leaf and pads its input to the depth of the
# group trees, although the gate feeds the clock mux and the whole pclk tree below it.
# In scan mode that put the APB registers about 3 ns behind the core registers, so the
# padding is taken out here and rebuilt to the core registers' mean arrival.
set block [ord::get_db_block]
set gate_name $::env(APB_CLOCK_GATE)
set gate [$block findInst $gate_name]
if {$gate == "NULL"} {
  utl::error FLW 950 "APB clock gate $gate_name not found"
}
set gate_clock [$gate findITerm CLK]

# Remove the delay chain ahead of the gate
# A chain stage is a tree buffer whose output net feeds nothing but the next stage.
set net [$gate_clock getNet]
set removed 0
while {1} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    break
  }
  set stage [$driver getInst]
  if {![string match delaybuf* [$stage getName]] || [llength [$net getITerms]] != 2} {
    break
  }
  set input_net [[$stage findITerm A] getNet]
  $gate_clock disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  $gate_clock connect $input_net
  set net $input_net
  incr removed
}
puts "APB clock balance: removed $removed delay buffers ahead of $gate_name"
estimate_parasitics -placement

# Return the mean clock arrival over a list of clock pins
proc mean_clock_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == "" || $arrival == "INF" || $arrival == "-INF"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 951 "No clock arrival found on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Split the registers into the APB ones, behind the mux, and the core ones
# The flow's constraints hold scan_mode at 0, so the APB registers take only pclk.
set apb_pins [get_pins -quiet [all_registers -edge_triggered -clock pclk -clock_pins]]
set core_pins [get_pins -quiet [all_registers -edge_triggered -clock clk -clock_pins]]
set apb_set [dict create]
foreach pin $apb_pins {
  dict set apb_set [get_full_name $pin] 1
}
set core_only {}
foreach pin $core_pins {
  if {![dict exists $apb_set [get_full_name $pin]]} {
    lappend core_only $pin
  }
}
set core_pins $core_only
if {[llength $apb_pins] == 0 || [llength $core_pins] == 0} {
  utl::error FLW 952 "Found [llength $apb_pins] APB and [llength $core_pins] core register clock pins"
}

# Time the test clock through the mux, as in both scan modes
set mode_port [get_ports $::env(APB_CLOCK_SELECT)]
set_case_analysis 1 $mode_port
set target [mean_clock_arrival $core_pins]

# Add delay stages at the gate's input until the APB registers reach the core mean
# A stage is added while it brings the APB mean closer to the target.
set buffer_cell $::env(APB_CLOCK_DELAY_CELL)
set gate_box [$gate getBBox]
set location [list [expr {double([$gate_box xMin]) / [$block getDefUnits]}] \
  [expr {double([$gate_box yMin]) / [$block getDefUnits]}]]
set arrival [mean_clock_arrival $apb_pins]
set added 0
while {$added < 64} {
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $gate_name/CLK] -location $location \
    -buffer_name apb_clock_delay_$added -net_name apb_clock_delay_net_$added
  estimate_parasitics -placement
  set next [mean_clock_arrival $apb_pins]
  puts [format "APB clock balance: stage %d, APB mean %.3f ns, target %.3f ns" $added $next $target]
  if {abs($next - $target) >= abs($arrival - $target)} {
    set last [[[$gate_clock getNet] getFirstOutput] getInst]
    set input_net [[$last findITerm A] getNet]
    set output_net [[$last findITerm X] getNet]
    $gate_clock disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output_net
    $gate_clock connect $input_net
    estimate_parasitics -placement
    break
  }
  set arrival $next
  incr added
}
set arrival [mean_clock_arrival $apb_pins]
puts [format "APB clock balance: %d stages of %s, APB mean %.3f ns, core mean %.3f ns" \
  $added $buffer_cell $arrival $target]

# Give the functional mode back
set_case_analysis 0 $mode_port
