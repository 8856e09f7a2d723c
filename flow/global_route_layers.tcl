# Global routing layer adjustments

# Reserve more of the crowded lower layers for the detailed router
# The placer reads the floorplan's adjustments, so these heavier figures are set only
# here, ahead of global routing.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# Remove the channel fences for the rest of the flow
# Antenna repair legalises its diodes inside the tool, beside the pins they protect, and
# the legaliser keeps a fence's rows for its members whatever the fence's type, so diodes
# at the wrappers' pins found no place (DPL-0036). The placement is final by now, and the
# legaliser moves the wrappers' cells no further than the new cells need.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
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
