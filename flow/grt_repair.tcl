# Design-rule repair on the global route

# Repair slew and capacitance on the routed estimate
# Run r08 left 220 pins over the slew limit on the global route's wires, most of them bank
# data pins behind the channel buffers, whose fast-corner limit is 0.38 ns. Timing repair
# stays with placement and the tree, since the global route's estimate reads about 0.6 ns
# worse than the extracted design.
estimate_parasitics -global_routing
puts "Route repair: slew violations before [sta::max_slew_violation_count]"
repair_design_helper

# Legalise the new buffers and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
puts "Route repair: slew violations after [sta::max_slew_violation_count]"
puts "Route repair: capacitance violations after [sta::max_capacitance_violation_count]"
