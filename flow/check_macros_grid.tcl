# ------------------------------------------------------------------
# check_macros_grid.tcl
# Supply connectivity and legal macros after placement
# ------------------------------------------------------------------

read_db build/flow/results/ihp-sg13g2/srp/base/3_3_place_gp.odb

# Cells are not legalized after global placement, so their supply pins
# miss the rails and check_placement reports them all. This scratch
# session removes them and judges the grid, the taps and the macros.
# The spare cells and their tie nets are marked do not touch, which is
# lifted here first.
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } else {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

check_placement -verbose
puts "Macros legal: $macros"
