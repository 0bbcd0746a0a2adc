# ------------------------------------------------------------------
# report_timing.tcl
# Slow-corner setup timing of a saved stage
# ------------------------------------------------------------------

set stage $::env(TIMING_STAGE)
read_db build/flow/results/ihp-sg13g2/srp/base/$stage.odb

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

read_sdc constraints/func.sdc
source flow/layer_rc.tcl

# Wires count only once cells have places
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
}

report_units
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 3

set instances 0
set buffers   0
foreach inst [[ord::get_db_block] getInsts] {
  incr instances
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    incr buffers
  }
}
puts "Instances: $instances (buffers $buffers)"
