# ------------------------------------------------------------------
# layer_rc.tcl
# Wire and via resistance for estimates and extraction
# ------------------------------------------------------------------

# Metal layers
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04

# The platform's estimate takes 2 ohm a via cut and writes that into
# the database, where extraction then reads it. Sign-off extracts with
# the technology LEF's 20 ohm (4 and 2.2 ohm on the top vias), and the
# lower figure read the routed block 0.2 to 0.3 ns fast, so the LEF's
# values are restored here.
set_layer_rc -via Via1    -resistance 20.0E-3
set_layer_rc -via Via2    -resistance 20.0E-3
set_layer_rc -via Via3    -resistance 20.0E-3
set_layer_rc -via Via4    -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
