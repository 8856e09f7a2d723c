# Parasitics at one corner

# Read the routed database
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set corner $::env(VIEWS_CORNERS)

# Stop on signal nets without routed wires
# The extractor skips them without an error, so the SPEF would lack their wires.
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] == "NULL"} {
    incr unrouted
  }
}
puts "Views: $unrouted of $signal_nets signal nets without routed wires"
if {$unrouted > 0} {
  error "the database holds unrouted signal nets, so it is not a routed design"
}

# Extract with the corner's rules as the flow's final report does
puts "Views: extracting the $corner corner with $::env(EXTRACTION_RULES)"
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(VIEWS_DIR)/[$block getName]_$corner.spef
