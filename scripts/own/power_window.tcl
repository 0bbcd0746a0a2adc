# ------------------------------------------------------------------
# power_window.tcl
# Power of one workload window at one corner
# ------------------------------------------------------------------

set database $::env(POWER_DB)
set vcd      $::env(POWER_VCD)
set report   $::env(POWER_REPORT)
set spef     [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Liberty of the corner, typical unless POWER_CORNER names another
set corner       [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typ"}]
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  puts "FAIL power window: unknown corner '$corner' (slow, typ or fast)"
  exit 1
}
set cell_corner [dict get $cell_corners $corner]
set sram_corner [dict get $sram_corners $corner]
puts "corner $corner: cells $cell_corner, SRAMs $sram_corner"

foreach file [list $database $vcd] {
  if {![file exists $file]} {
    puts "FAIL power window: no input $file"
    exit 1
  }
}

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_db $database

# Clocks are propagated once a tree is built
set ::clock_tree_built $::env(POWER_PROPAGATED)
source constraints/func.sdc

if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "FAIL power window: no parasitics $spef"
    exit 1
  }
  read_spef $spef
} else {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
}

read_vcd -scope power_top/bench/dut $vcd
report_activity_annotation

report_power -digits 6
report_power -digits 6 -format json > $report

# Power of every instance, for the breakdown by unit
set instances [open [file rootname $report].tsv w]
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $instances [join [list [get_full_name $inst] [get_property [get_lib_cells -of_objects $inst] name] {*}$power] \t]
}
close $instances
