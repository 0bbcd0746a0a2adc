# ------------------------------------------------------------------
# bad_unclocked.tcl
# Placed block with one functional flop off its clock
# ------------------------------------------------------------------

read_db build/flow/results/ihp-sg13g2/srp/base/3_3_place_gp.odb

# The output queue's valid flop on a net of its own, driven by nothing
set block [ord::get_db_block]
set flop  [$block findInst {u_output.out_valid$_DFFE_PN0P_}]
set pin   [$flop findITerm CLK]
$pin disconnect
$pin connect [odb::dbNet_create $block bad_floating_clock]

source flow/check_constraints.tcl
