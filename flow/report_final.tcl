# ------------------------------------------------------------------
# report_final.tcl
# Routed timing of one corner on sign-off's parasitics
# ------------------------------------------------------------------

set corner      $::env(REPORT_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_db $::env(REPORT_DB)

# The port budgets count from the mean clock arrival, so the wires are
# read before the SDC, and again after it because the timer keeps the
# reduced nets that the arrival search built
set spef $::env(SPEF_DIR)/srp_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_units
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3

# Fanout is left out, since sign-off does not count antenna diodes as
# loads and the timer does
puts [format "corner %-4s setup %7.3f ns  hold %7.3f ns  slew %d  cap %d" $corner \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# ------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------

# Sign-off holds register clock pins to 150 ps of slew at the typical
# corner. The pins above it go to a file that the ECO reads.
if {$corner eq "typ"} {
  set clock_pins [open $::env(SPEF_DIR)/clock_slew.txt w]
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 0.150} {
      puts $clock_pins "[get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] [format %.3f $slew]"
      incr count
    }
  }
  close $clock_pins
  puts "clock pins above 150 ps at the typical corner: $count"
}
