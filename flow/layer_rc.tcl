# ------------------------------------------------------------------
# layer_rc.tcl
# Wire and via parasitics for estimates, per corner
# ------------------------------------------------------------------

# Sign-off extracts once and scales every capacitance by 1.12 at the
# slow corner and by 0.88 at the fast one. The estimates take the same
# factors, so repair works against the wires that sign-off will see.
proc srp_capacitance_scale {corner} {
  if {[string match slow* $corner]} { return 1.12 }
  if {[string match fast* $corner]} { return 0.88 }
  return 1.0
}

foreach corner [sta::scenes] {
  set scale [srp_capacitance_scale $corner]

  # Metal layers, the platform's correlated figures
  foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock  -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]

  # The platform's estimate takes 2 ohm a via cut and writes that into
  # the database, where extraction then reads it. The technology LEF
  # gives 20 ohm (4 and 2.2 ohm on the top vias), as sign-off uses.
  foreach {via resistance} {
    Via1    20.0E-3
    Via2    20.0E-3
    Via3    20.0E-3
    Via4    20.0E-3
    TopVia1 4.0E-3
    TopVia2 2.2E-3
  } {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
}

# Without a corner the via figures also go into the database
foreach {via resistance} {
  Via1    20.0E-3
  Via2    20.0E-3
  Via3    20.0E-3
  Via4    20.0E-3
  TopVia1 4.0E-3
  TopVia2 2.2E-3
} {
  set_layer_rc -via $via -resistance $resistance
}
