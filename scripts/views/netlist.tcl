# Netlists of the routed block

read_db $::env(RESULTS_DIR)/6_final.odb
set design [[ord::get_db_block] getName]

# Find the cells that have supply pins alone
set supply_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {[llength $signals] == 0} {
      lappend supply_only [$master getName]
    }
  }
}
puts "Views: cells without signal pins: $supply_only"

# Write the logical netlist without fill and decap cells
puts "Views: netlist of $design"
write_verilog -remove_cells $supply_only $::env(VIEWS_DIR)/$design.v

# Write every cell with its supplies, as layout versus schematic needs
puts "Views: netlist of $design with supplies"
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/${design}_pg.v
