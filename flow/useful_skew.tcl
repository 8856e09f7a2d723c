# Later clocks for registers that miss setup, where their own paths allow it

# On run r28 the last setup misses were three APB mode-entry registers (-0.19 ns), whose
# capture clock stood 0.4 ns before the mode-channel registers that launch their paths,
# with 5.8 ns of setup slack after them and 1.9 ns of hold slack before them. Such a
# register takes its own chain of clock pads, enough to cover its miss and a margin, as
# long as its outgoing paths keep the margin, its incoming hold keeps the flow's hold
# margin and its clock stays inside the balance window's late edge.
source [file join [file dirname [info script]] clock_sinks.tcl]
set pad_prefix $::env(ECO_OUT)_skewpad
set skew_margin 0.1
set hold_margin $::env(HOLD_SLACK_MARGIN)
set register_limit 64

set median [report_clock_spread clk "before the register skew"]
set late_edge [expr {$median + $::env(CLOCK_ECO_LATE)}]
# Read every miss first: any later query of the timer ends its path objects
set misses {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set candidates {}
set seen {}
foreach miss $misses {
  lassign $miss pin_name slack
  set pin [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set name [$inst getName]
  if {$name in $seen || [get_property $pin lib_pin_name] ne "D" || ![is_clock_sink $inst]
      || [[$inst getMaster] isBlock]} continue
  lappend seen $name
  set clock_pin [$inst findITerm CLK]
  set out_pin [$inst findITerm Q]
  if {$clock_pin eq "NULL" || $out_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set need [expr {-$slack + $skew_margin}]
  set room [expr {min([get_property [get_pins [$out_pin getName]] slack_max] - $skew_margin,
                      [get_property $pin slack_min] - $hold_margin,
                      $late_edge - [pin_arrival $clock_pin])}]
  lappend candidates [list $inst $clock_pin $need $room]
}

set skewed 0
foreach candidate $candidates {
  lassign $candidate inst clock_pin need room
  set name [$inst getName]
  set steps [expr {min(int(ceil($need / $pad_delay)), int(floor($room / $pad_delay)))}]
  if {$steps < 1} {
    puts [format "Register skew: %s kept, %.3f ns wanted, %.3f ns of room" $name $need $room]
    continue
  }
  pad_sinks [clock_net_driver [$clock_pin getNet]] [list $clock_pin] $steps
  puts [format "Register skew: %s clock %d pads later, %.3f ns wanted, %.3f ns of room" $name $steps $need $room]
  incr skewed
  if {$skewed >= $register_limit} break
}
puts "Register skew: $skewed registers take later clocks"
