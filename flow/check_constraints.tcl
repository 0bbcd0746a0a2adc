# ------------------------------------------------------------------
# check_constraints.tcl
# Read one mode's SDC on the placed block and check it
# ------------------------------------------------------------------

if {[ord::get_db_block] eq "NULL"} {
  read_db build/flow/results/ihp-sg13g2/srp/base/3_3_place_gp.odb
}

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

read_sdc constraints/$::env(SDC_MODE).sdc

# Unconstrained endpoints, loops and the like
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_input_delay -loops -generated_clocks

# Spare cells that a metal-only ECO connected, one a line
set spares_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file exists $::env(SPARES_USED)]} {
    puts "Warning: no spare list $::env(SPARES_USED)"
    exit 1
  }
  set file [open $::env(SPARES_USED)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend spares_used [string trim $line]
    }
  }
  close $file
}

# Unclocked registers. A spare flop's clock pin is tied low on purpose
# (specification, section 6.4), so a pin on a tie cell's net is counted
# apart, unless the ECO used that flop. Any other pin without a clock is
# a warning, which fails ci-flow.
set tied 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] > 0} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver ne "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]
      && [get_full_name [get_cells -of_objects $pin]] ni $spares_used} {
    incr tied
    continue
  }
  puts "Warning: unclocked register pin [get_full_name $pin]"
}
puts "Register clock pins tied off: $tied"
puts "Constraints read: $::env(SDC_MODE)"
