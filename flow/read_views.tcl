# ------------------------------------------------------------------
# read_views.tcl
# Integrator's read-back of the hand-off views
# ------------------------------------------------------------------

set views  $::env(READ_VIEWS)
set corner $::env(READ_CORNER)
set step   $::env(READ_STEP)

proc section {name} {
  puts "\n==== section $name"
}

# ------------------------------------------------------------------
# Abstract and timing model around one instance
# ------------------------------------------------------------------

if {$step eq "abstract"} {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $views/srp.lef
  read_liberty $views/srp_$corner.lib

  # Wrapper with every LEF pin as a port of the same name
  set master [[ord::get_db] findMaster srp]
  set buses [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set base $name
    set index ""
    regexp {^(\w+)\[(\d+)\]$} $name -> base index
    dict lappend buses $base $index
    dict set directions $base [string tolower [$mterm getIoType]]
  }
  set declarations {}
  set connections {}
  dict for {base indices} $buses {
    set range ""
    if {[lindex $indices 0] ne ""} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set wrapper $::env(READ_WORK)/wrapper_$corner.v
  set file [open $wrapper w]
  puts $file "module srp_top ([join [dict keys $buses] {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  srp u_srp (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file

  read_verilog $wrapper
  link_design srp_top

  section "pins $corner"
  set missing 0
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend lef_pins $name
    set pin [sta::find_pin "u_srp/$name"]
    if {$pin eq "NULL" || $pin eq "" || [$pin liberty_port] eq "NULL"} {
      puts "missing Liberty pin $name"
      incr missing
    }
  }
  set lib_cell [lindex [get_lib_cells */srp] 0]
  set lib_pins 0
  set ports [$lib_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        incr lib_pins
        if {[$member bus_name] ni $lef_pins} {
          puts "missing LEF pin [$member bus_name]"
          incr missing
        }
      }
      $members finish
    } else {
      incr lib_pins
      if {[get_name $port] ni $lef_pins} {
        puts "missing LEF pin [get_name $port]"
        incr missing
      }
    }
  }
  $ports finish
  puts "pins: [llength $lef_pins] in the LEF, $lib_pins in the Liberty, $missing without a match"

  # The clocks go on the instance pins, so each arc is timed through
  # the model's own clock tree delay
  create_clock -name clk      -period 8.333 [get_pins u_srp/clk]
  create_clock -name ring_clk -period 40.0  [get_pins u_srp/ring_clk]
  set_input_delay  3.7  -clock clk      [get_ports {in_data* in_valid}]
  set_output_delay 3.7  -clock clk      [get_ports in_ready]
  set_input_delay  3.3  -clock clk      [get_ports out_ready]
  set_output_delay 3.3  -clock clk      [get_ports {out_data* out_valid}]
  set_input_delay  20.0 -clock ring_clk [get_ports {ring_in ring_shift ring_capture ring_update}]
  set_output_delay 20.0 -clock ring_clk [get_ports ring_out]

  section "paths $corner"
  foreach through {in_valid in_ready out_ready out_valid ring_in ring_out} {
    report_checks -through [get_pins u_srp/$through] -path_delay min_max -digits 3
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  if {$missing > 0} {
    puts "FAIL read-back abstract $corner: $missing pins without a match"
    exit 1
  }
  section "end"
  exit
}

# ------------------------------------------------------------------
# Netlist with one corner's parasitics and one mode's constraints
# ------------------------------------------------------------------

set mode        $::env(READ_MODE)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set sram_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_verilog $views/srp.v
link_design srp

section "parasitics $corner"
read_spef $views/srp_$corner.spef
report_parasitic_annotation

section "constraints $mode"
read_sdc $views/srp_$mode.sdc

section "setup $mode $corner"
report_checks -path_delay max -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3

section "hold $mode $corner"
report_checks -path_delay min -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

section "violators $mode $corner"
report_check_types -violators -digits 3

section "unconstrained $mode $corner"
check_setup -verbose -unconstrained_endpoints

section "end"
