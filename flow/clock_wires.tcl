# ------------------------------------------------------------------
# clock_wires.tcl
# Clock nets estimated on Metal4
# ------------------------------------------------------------------

# Global routing keeps clock nets on Metal4 and Metal5 (fastroute.tcl),
# so the tree and its repair estimate them with Metal4's resistance,
# a quarter of the platform's clock default.
foreach corner [sta::scenes] {
  set_wire_rc -corner $corner -clock -layer Metal4
}
