# ------------------------------------------------------------------
# clock_tree.tcl
# Insertion delay, skew and macro clock order at one corner
# ------------------------------------------------------------------

set input    $::env(CLOCK_INPUT)
set corner   $::env(CLOCK_CORNER)
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set insertion_limit_ns 3.0
set skew_limit_ns      0.6

proc fail {message} {
  puts "FAIL clock tree $::corner: $message"
  exit 1
}

if {![file exists $input]} {
  fail "no input $input"
}

# Spare cells that a metal-only ECO connected, one a line
set spares_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file exists $::env(SPARES_USED)]} {
    fail "no spare list $::env(SPARES_USED)"
  }
  set file [open $::env(SPARES_USED)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend spares_used [string trim $line]
    }
  }
  close $file
}

# ------------------------------------------------------------------
# Design and corner
# ------------------------------------------------------------------

set corner_libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_libs $corner]} {
  fail "unknown corner"
}
lassign [dict get $corner_libs $corner] stdcell_lib sram_suffix

read_liberty $platform/lib/$stdcell_lib.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_suffix.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_suffix.lib

if {[string match *.odb $input]} {
  read_db $input
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
  read_verilog $input
  link_design srp
}

set ::clock_tree_built 1
source constraints/func.sdc

# Extracted wires when given, else wires estimated from placement; a
# netlist without placement is timed with cells alone
set block [ord::get_db_block]
if {$spef ne ""} {
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
  read_spef $spef
  set wires "extracted ([file tail $spef])"
} elseif {[string match *.odb $input]} {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  set wires "none (netlist)"
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# Register clock pins, and every clock pin of every macro. A spare
# flop's clock pin is tied low and counted apart, unless the ECO used
# that flop, whose clock pin must then be a sink like any other.
set sinks     [dict create]
set tied      0
set used_tied {}
foreach pin [all_registers -clock_pins] {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {$driver ne "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
    if {[get_full_name [get_cells -of_objects $pin]] in $spares_used} {
      lappend used_tied [get_full_name $pin]
    } else {
      incr tied
    }
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
puts "register clock pins tied off: $tied"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    foreach pin [get_pins -quiet [$inst getName]/*CLK] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# Latest rising arrival, with the SDC's 5% late derate, counted from the
# edge at the input of the driving cell that the SDC sets on the port.
# Skew is the spread of these arrivals, not late against early.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# ------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------

set failures 0
set summary  {}
set clocked  0

foreach name $used_tied {
  puts "FAIL $name of a used spare is on a tie net"
  incr failures
}

foreach clock {clk ring_clk} {
  set latest   ""
  set earliest ""
  set count    0
  dict for {name pin} $sinks {
    set clocks {}
    foreach pin_clock [get_property $pin clocks] {
      lappend clocks [get_name $pin_clock]
    }
    if {$clock ni $clocks} {
      continue
    }
    set value [arrival $pin]
    if {$value eq ""} {
      fail "$name has no arrival"
    }
    incr count
    if {$latest eq "" || $value > [lindex $latest 0]} {
      set latest [list $value $name]
    }
    if {$earliest eq "" || $value < [lindex $earliest 0]} {
      set earliest [list $value $name]
    }
  }
  if {$count == 0} {
    fail "no sink of $clock"
  }
  incr clocked $count

  set insertion [lindex $latest 0]
  set skew      [expr {$insertion - [lindex $earliest 0]}]
  puts [format "%-8s %5d sinks  insertion %6.3f ns at %s" $clock $count $insertion [lindex $latest 1]]
  puts [format "%-8s %5s        earliest  %6.3f ns at %s" "" "" [lindex $earliest 0] [lindex $earliest 1]]
  if {$insertion > $insertion_limit_ns} {
    puts [format "FAIL %s insertion %.3f ns over %.1f" $clock $insertion $insertion_limit_ns]
    incr failures
  }
  if {$skew > $skew_limit_ns} {
    puts [format "FAIL %s skew %.3f ns over %.1f" $clock $skew $skew_limit_ns]
    incr failures
  }
  lappend summary [format "%s insertion %.3f ns skew %.3f ns" $clock $insertion $skew]
}

if {$clocked != [dict size $sinks]} {
  puts "FAIL [expr {[dict size $sinks] - $clocked}] of [dict size $sinks] clock pins have neither clock"
  incr failures
}

# ------------------------------------------------------------------
# Macro clock against its read registers
# ------------------------------------------------------------------

# Each port's clock against the clock pins of the registers that its
# DOUT feeds; a positive lead means the macro is clocked first
set worst ""
set pairs 0
foreach macro $macros {
  foreach port {A B} {
    set clock_pin [get_pins -quiet $macro/${port}_CLK]
    set outputs   {}
    foreach pin [get_pins -quiet "$macro/${port}_DOUT*"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL} && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
        lappend outputs $pin
      }
    }
    if {$clock_pin eq "" || [llength $outputs] == 0} {
      continue
    }
    set macro_arrival [arrival $clock_pin]
    if {$macro_arrival eq ""} {
      fail "$macro/${port}_CLK has no arrival"
    }
    set readers 0
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
      set inst [get_cells -quiet -of_objects $endpoint]
      if {$inst eq ""} {
        continue
      }
      foreach reader_clock [get_pins -quiet [get_full_name $inst]/CLK] {
        set lead [expr {[arrival $reader_clock] - $macro_arrival}]
        incr readers
        if {$worst eq "" || $lead < [lindex $worst 0]} {
          set worst [list $lead "$macro/${port}_CLK" [get_full_name $reader_clock]]
        }
      }
    }
    if {$readers == 0} {
      fail "$macro port $port feeds no register"
    }
    incr pairs
  }
}

if {$pairs == 0} {
  puts "macro clocks: no macro read port"
} else {
  lassign $worst lead macro_clock reader_clock
  puts [format "macro clocks: %d read ports, least lead %.3f ns (%s against %s)" $pairs $lead $macro_clock $reader_clock]
  if {$lead < 0.0} {
    puts [format "FAIL %s arrives %.3f ns after %s" $macro_clock [expr {-$lead}] $reader_clock]
    incr failures
  }
  lappend summary [format "macro lead %.3f ns" $lead]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts "$verdict clock tree $corner: [join $summary {, }]; wires $wires"
if {$failures > 0} {
  exit 1
}
