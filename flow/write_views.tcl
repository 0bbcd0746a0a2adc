# ------------------------------------------------------------------
# write_views.tcl
# Hand-off LEF, netlists, SDC or timing model
# ------------------------------------------------------------------

set view $::env(VIEW)
read_db $::env(VIEW_DB)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

# Cells without a signal pin (fill) are left out of both netlists, as
# sign-off's own export does
if {$view eq "netlist"} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  set physical {}
  foreach master [dict values $masters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_FILE)
  write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_SUPPLY_FILE)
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
read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------

# The timing model must not carry the driving cell of the clock port,
# which write_timing_model would add to every arc
set ::clock_tree_built 1
if {$view eq "liberty"} {
  set ::timing_view 1
}
read_sdc constraints/$::env(VIEW_MODE).sdc

# write_sdc gives the budgets as numbers against the chosen reference
# pins, so the file needs none of the procedures that the mode sources
if {$view eq "sdc"} {
  write_sdc -no_timestamp -digits 6 $::env(VIEW_FILE)
  exit
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name srp_$corner $::env(VIEW_FILE)
