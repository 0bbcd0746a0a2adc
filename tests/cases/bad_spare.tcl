# ------------------------------------------------------------------
# bad_spare.tcl
# Placed block with a spare group over a lane macro
# ------------------------------------------------------------------

read_db build/flow/results/ihp-sg13g2/srp/base/3_3_place_gp.odb

set block [ord::get_db_block]
set macro [[$block findInst {g_lane\[0\].u_lane.u_ram.u_macro}] getBBox]

# Group 5 side by side across the middle of lane 0
set x [expr {([$macro xMin] + [$macro xMax]) / 2}]
set y [expr {([$macro yMin] + [$macro yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[string match spare_5_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

source scripts/check_floorplan.tcl
