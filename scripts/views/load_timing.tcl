# Routed design for timing

# Read each corner's Liberty for the cells and the banks
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_names {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_names $corner] cell_name sram_name
  puts "Views: Liberty of the $corner corner"
  read_liberty -corner $corner $cell_lib/$cell_name.lib
  read_liberty -corner $corner $sram_lib/$::env(BIT_BANK)_$sram_name.lib
  read_liberty -corner $corner $sram_lib/$::env(CELL_BANK)_$sram_name.lib
}

# Read the routed database
read_db $::env(RESULTS_DIR)/6_final.odb
set design [[ord::get_db_block] getName]

# Read each corner's extracted parasitics from its SPEF view
foreach corner $corners {
  puts "Views: parasitics of the $corner corner"
  read_spef -corner $corner $::env(VIEWS_DIR)/${design}_$corner.spef
}
