# ------------------------------------------------------------------
# write_views.tcl
# Abstract LEF, hand-off SDC or one corner's timing model
# ------------------------------------------------------------------

set results build/flow/results/ihp-sg13g2/srp/eco
read_db $results/6_final.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

# ------------------------------------------------------------------
# Libraries and parasitics of one corner
# ------------------------------------------------------------------

set corner      $::env(VIEW_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set sram_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_spef $results/6_final.spef

# ------------------------------------------------------------------
# Functional constraints
# ------------------------------------------------------------------

# The timing model must not carry the driving cell of the clock port,
# which write_timing_model would add to every arc
set ::clock_tree_built 1
if {$::env(VIEW) eq "liberty"} {
  set ::timing_view 1
}
read_sdc constraints/func.sdc

if {$::env(VIEW) eq "sdc"} {
  write_sdc -no_timestamp $::env(VIEW_FILE)
  exit
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name srp_$corner $::env(VIEW_FILE)
