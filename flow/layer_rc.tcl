# Wire parasitics by corner

# Scale the platform's correlated layer values as sign-off scales its extraction: capacitance by
# 1.12 at the slow corner, 1.0 at the typical and 0.88 at the fast one, resistance as nominal. The cuts take the
# technology's 20 ohm, which sign-off's extraction uses, in place of the platform's 2 ohm.
# A session with one corner names it in LAYER_RC_CORNERS.
set scales [dict create slow 1.12 typ 1.0 fast 0.88]
if {[info exists ::env(LAYER_RC_CORNERS)]} {
  set rc_corners $::env(LAYER_RC_CORNERS)
} else {
  set rc_corners $::env(CORNERS)
}
foreach corner $rc_corners {
  set scale [dict get $scales $corner]
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance [expr {1e-10 * $scale}]
  set_layer_rc -corner $corner -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.69121E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {1.82832E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $scale}]
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0E-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-3
}
