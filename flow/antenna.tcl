# ------------------------------------------------------------------
# antenna.tcl
# Antenna repair on the routed block, then fill again
# ------------------------------------------------------------------

# Repair at global route leaves a few nets (21 in run 7) that the
# detailed routes break again. The fill is lifted so that diodes find
# room, the router mends the touched nets, and the fill goes back.
remove_fillers

set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$::all_args
  incr round
}

filler_placement $::env(FILL_CELLS)
check_placement
