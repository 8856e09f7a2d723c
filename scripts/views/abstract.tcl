# Abstract of the routed block

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Check that every port has a placed pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# Check the supply pins on TopMetal1 at the north edge
# The chip's TopMetal2 lands on them, so a pin elsewhere could not be fed.
set supply_types {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  lappend supply_types [$bterm getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] != "TopMetal1" || [$box yMax] != [$die yMax]} {
        error "supply pin of [$bterm getName] is not a TopMetal1 shape on the north edge"
      }
    }
  }
  puts "Views: [$bterm getName] has [llength [$bterm getBPins]] pins on TopMetal1"
}
if {"POWER" ni $supply_types || "GROUND" ni $supply_types} {
  error "the block lacks a power or a ground port"
}

# Cover every layer that the block uses
puts "Views: abstract of [$block getName]"
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/[$block getName].lef
