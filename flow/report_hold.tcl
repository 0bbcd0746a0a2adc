# ------------------------------------------------------------------
# report_hold.tcl
# Worst hold paths of one mode, and paths through listed cells
# ------------------------------------------------------------------

set corner      $::env(REPORT_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_db $::env(REPORT_DB)

# Sign-off's extraction of the corner, read before and after the SDC
# since the port budgets count from the mean clock arrival
set spef $::env(REPORT_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$::env(REPORT_MODE).sdc
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3

# Paths through the cells of a patch, one a line in REPORT_THROUGH
if {[info exists ::env(REPORT_THROUGH)] && $::env(REPORT_THROUGH) ne ""} {
  set file [open $::env(REPORT_THROUGH)]
  set names [split [string trim [read $file]] \n]
  close $file
  set pins [get_pins -of_objects [get_cells $names]]
  puts "Paths through [llength $names] listed cells"
  report_checks -path_delay max -through $pins -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -through $pins -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
}
