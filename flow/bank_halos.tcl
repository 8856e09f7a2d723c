# Bank halos at global placement

# Keep cells a halo away from every bank
# The halo belongs to the bank while the placer runs. Blockages would stop the global
# placer, which counts every blockage against each fence's room, so keepout_clear.tcl
# adds them after it. The halos wait until the grid is built, because the grid builder
# takes a halo into the bank's own grid and drops the first rail's vias in each channel.
set block [ord::get_db_block]
set halo [expr {round($::env(MACRO_HALO) * [$block getDefUnits])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK" && [$inst getHalo] == "NULL"} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
