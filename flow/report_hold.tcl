# ------------------------------------------------------------------
# report_hold.tcl
# Worst hold paths of one mode at the fast corner
# ------------------------------------------------------------------

set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(REPORT_DB)

# Sign-off's fast extraction, read before and after the SDC since the
# port budgets count from the mean clock arrival
set spef $::env(REPORT_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$::env(REPORT_MODE).sdc
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

report_parasitic_annotation
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
