# Crossings between clk and pclk

# Find the first stages of the handshake synchronisers
set core_sync_inputs [get_pins -hierarchical {*request_sync*first_stage*/D *apb_reset_sync*first_stage*/D}]
set apb_sync_inputs [get_pins -hierarchical {*ack_sync*first_stage*/D *core_reset_sync*first_stage*/D}]

# Find the registers that hold data across a transfer
set request_registers [get_cells -hierarchical {*request_addr* *request_write* *request_data*}]
set response_registers [get_cells -hierarchical *response_data*]

# The request toggle and the APB reset flag enter the core only through two-flop synchronisers.
# Bound their wire delay below one core period so that the second stage sees a settled first stage.
set_max_delay 7.0 -ignore_clock_latency -to $core_sync_inputs
# The synchroniser takes a changing input by design, so the hold check has no meaning here.
set_false_path -hold -to $core_sync_inputs

# The acknowledge toggle and the core reset flag enter the APB side the same way.
set_max_delay 7.0 -ignore_clock_latency -to $apb_sync_inputs
# Same reason as above: a synchroniser input has no hold requirement.
set_false_path -hold -to $apb_sync_inputs

# The request address, direction and data stay still from the toggle until the acknowledge.
# They are launched with the toggle, and the core reads them only on request_event, at the
# third core edge after the synchroniser's first stage takes the toggle (two sync stages, then
# request_delayed against request_seen). That first stage can take the toggle at once, so
# the words have three core periods; the bound is two (14.28 ns) less margin, which keeps a
# whole period for the clock tree's insertion and the capture flop's setup. Run r14 read
# 8.0 ns on the request address through the core's register read multiplexer.
set_max_delay 14.0 -ignore_clock_latency -from $request_registers -to [get_clocks clk]
# The held request cannot change while the core samples it, so it needs no hold check.
set_false_path -hold -from $request_registers -to [get_clocks clk]

# The response word stays still from before the acknowledge toggle until the next request.
# The APB side reads it only after the synchronised acknowledge.
set_max_delay 7.0 -ignore_clock_latency -from $response_registers -to [get_clocks pclk]
# The held response cannot change while the APB side samples it.
set_false_path -hold -from $response_registers -to [get_clocks pclk]

# The resets are asserted asynchronously and released through reset_sync in each domain.
# Bound the raw pins like the synchroniser inputs.
set_max_delay 7.0 -ignore_clock_latency -from $reset_inputs
# A reset synchroniser's first stage takes the raw release at any time.
set_false_path -hold -from $reset_inputs

# Scan links between the two domains move data only in shift mode, where scan_mode puts the
# APB registers on the test clock from clk, so both ends share one clock. In this mode scan_en
# is 0 and every scan flop takes its functional input, so such a link carries nothing. Bound it
# like the other crossings and drop its hold check.
set apb_scan_pins [get_pins -of_objects [all_registers -clock pclk] -filter "name == SCD"]
set apb_scan_names [lmap pin $apb_scan_pins {get_full_name $pin}]
set core_scan_pins [lmap pin [get_pins -hierarchical */SCD] {
  expr {[get_full_name $pin] in $apb_scan_names ? [continue] : $pin}
}]
# Apply them only once the flow has stitched the chains
if {[llength $apb_scan_pins] > 0} {
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to $core_scan_pins
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to $apb_scan_pins
  # A link that carries nothing in this mode has no hold requirement between the clocks.
  set_false_path -hold -from [get_clocks pclk] -to $core_scan_pins
  set_false_path -hold -from [get_clocks clk] -to $apb_scan_pins
}
