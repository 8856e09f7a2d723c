# Global routing layer adjustments

# Reserve more of the crowded lower layers for the detailed router
# The placer reads the floorplan's adjustments, so these heavier figures are set only
# here, ahead of global routing.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# Open the channel fences to other cells for the rest of the flow
# Antenna repair legalises its diodes inside the tool, beside the pins they protect, so a
# diode at a wrapper's pin must be allowed in that wrapper's channel. The wrappers' own
# cells stay in their fences.
foreach region [[ord::get_db_block] getRegions] {
  $region setRegionType INCLUSIVE
}

# Let the flow's incremental global routes end with congestion too
# The flow passes GLOBAL_ROUTE_ARGS to its first global route only, so with a few overflows
# left the run stopped at the incremental route after power recovery, before detailed
# routing could show where the overflows fall.
if {[info commands global_route_flow] == ""} {
  rename global_route global_route_flow
  proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    global_route_flow {*}$args
  }
}
