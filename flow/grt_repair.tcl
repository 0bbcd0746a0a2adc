# ------------------------------------------------------------------
# grt_repair.tcl
# Slew, load and timing repair on global-route parasitics
# ------------------------------------------------------------------

# Setup read 0.56 ns worse at global route than after the tree in run 9,
# with no repair between there and sign-off. Repair runs again here on
# the router's wires, so that detailed routing starts from met timing.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Slew and load
# ------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 30

global_route -start_incremental
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------

# The setup goal at sign-off is +0.15 ns, and setup read within a few
# tens of picoseconds of this stage at sign-off in run 26, so repair
# aims 0.20 ns above zero
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.20 -verbose
# Hold at two store data pins fell by up to 0.07 ns from global route to
# sign-off in run 11, so hold is repaired with 0.10 ns in hand
repair_timing -hold -hold_margin 0.10 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The stock antenna repair before this hook edits nets after their
# parasitics were estimated, which repair_design refuses (EST-0104), so
# it is skipped there and runs here after the timing repair
repair_antennas -iterations 5
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
