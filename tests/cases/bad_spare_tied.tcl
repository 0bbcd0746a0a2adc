# ------------------------------------------------------------------
# bad_spare_tied.tcl
# Placed block with a used spare still tied off
# ------------------------------------------------------------------

# The Makefile lists spare_7_nand2_0 as used in SPARES_USED, and the
# placed block leaves both its inputs on the group's tie cell
read_db build/flow/results/ihp-sg13g2/srp/base/3_3_place_gp.odb

source scripts/check_floorplan.tcl
