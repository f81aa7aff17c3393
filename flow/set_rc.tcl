# WIRE MODEL
# Fitted to sign-off's extraction of the routed release layout r17: the kit's
# OpenRCX rules with 20 ohm a cut on Via1 to Via4, and capacitance scaled by
# 1.12 at slow and 0.88 at fast. Wires on Metal2 to Metal5 have 0.44 ohm/um,
# a fifth to a half of the platform's figures, and Metal5 twice its
# capacitance. Global routing counts 1.7 times the routed Metal2 length, which
# the lower Metal2 capacitance makes up for. Metal1 carries no signal wire.
# A session with one unnamed corner reads the slow Liberty.
set corner_scales {slow 1.0 typ 0.893 fast 0.786 default 1.0}
foreach corner [sta::scenes] {
  if {![dict exists $corner_scales $corner]} { error "wire model: no capacitance scale for corner $corner" }
  set scale [dict get $corner_scales $corner]
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -corner $corner -layer Metal2 -resistance 2.6E-04 -capacitance [expr {0.93E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal3 -resistance 4.4E-04 -capacitance [expr {1.92E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal4 -resistance 4.4E-04 -capacitance [expr {1.79E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal5 -resistance 4.4E-04 -capacitance [expr {1.97E-04 * $scale}]
  set_wire_rc -corner $corner -signal -resistance 7.5E-04 -capacitance [expr {1.85E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 6.2E-04 -capacitance [expr {1.60E-04 * $scale}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0E-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-3
}
