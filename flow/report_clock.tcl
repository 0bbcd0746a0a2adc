# ------------------------------------------------------------------
# report_clock.tcl
# Clock insertion and skew of a saved stage
# ------------------------------------------------------------------

read_db $::env(CLOCK_DB)

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners slow fast
foreach {corner suffix sram_suffix} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform_lib/sg13g2_stdcell_$suffix.lib
  read_liberty -corner $corner $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_suffix.lib
  read_liberty -corner $corner $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_suffix.lib
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/layer_rc.tcl
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# Flop clock pins, and the clock pins of every SRAM port (functional
# and BIST on one net)
set sinks [sta::all_registers -clock_pins]
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sinks {*}[get_pins -of_objects $inst -filter "name =~ *_CLK"]
}

# Latest (or earliest) arrival of the rising clock at a pin, in ns,
# keyed by clock and corner
proc arrivals {pin side} {
  set found {}
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    lassign $key clock corner edge
    dict set found $clock $corner [expr {$seconds * 1e9}]
  }
  return $found
}

set late  [dict create]
set early [dict create]
foreach pin $sinks {
  dict set late  $pin [arrivals $pin max]
  dict set early $pin [arrivals $pin min]
}

# ------------------------------------------------------------------
# Insertion and skew by clock and corner
# ------------------------------------------------------------------

puts [format "%-9s %-5s %6s %9s %9s %9s" clock corner sinks "min (ns)" "max (ns)" "skew (ns)"]
foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    set lowest  ""
    set highest ""
    set count   0
    foreach pin $sinks {
      if {![dict exists $late $pin $clock $corner]} {
        continue
      }
      set low  [dict get $early $pin $clock $corner]
      set high [dict get $late $pin $clock $corner]
      if {$lowest eq "" || $low < $lowest} {
        set lowest $low
        set lowest_pin [get_full_name $pin]
      }
      if {$highest eq "" || $high > $highest} {
        set highest $high
        set highest_pin [get_full_name $pin]
      }
      incr count
    }
    if {$count == 0} {
      puts "$clock $corner: no sinks"
      continue
    }
    puts [format "%-9s %-5s %6d %9.3f %9.3f %9.3f" $clock $corner $count $lowest $highest \
            [expr {$highest - $lowest}]]
    puts "  earliest $lowest_pin"
    puts "  latest   $highest_pin"
  }
}

# ------------------------------------------------------------------
# SRAM clocks against their read registers
# ------------------------------------------------------------------

# Each macro clock must arrive no later than the clock of any register
# that takes the macro's read data
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set macro_clock ""
  foreach pin [get_pins -of_objects $inst -filter "name =~ *_CLK"] {
    if {[dict exists $late $pin clk slow]} {
      set arrival [dict get $late $pin clk slow]
      if {$macro_clock eq "" || $arrival > $macro_clock} {
        set macro_clock $arrival
      }
    }
  }
  set register_clock ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "name == CLK"]
      if {$clock_pin eq "" || ![dict exists $early $clock_pin clk slow]} {
        continue
      }
      set arrival [dict get $early $clock_pin clk slow]
      if {$register_clock eq "" || $arrival < $register_clock} {
        set register_clock $arrival
      }
    }
  }
  if {$macro_clock eq "" || $register_clock eq ""} {
    puts "macro [get_full_name $inst]: clock or read register not found"
    continue
  }
  puts [format "macro %-40s clock %6.3f  read registers from %6.3f  %s" [get_full_name $inst] \
          $macro_clock $register_clock [expr {$macro_clock <= $register_clock ? "ok" : "LATE"}]]
}

# ------------------------------------------------------------------
# Tree cells by kind and size
# ------------------------------------------------------------------

# Cells that drive a clock net, by the tree builder's name prefix
# (delaybuf_ for its balancing chains, clkfanout_ for the fanout split,
# other buffers for the tree itself) and by master
set tree_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] && $master ne "sg13g2_slgcp_1"} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set name [$inst getName]
  if {$master eq "sg13g2_slgcp_1"} {
    set kind gate
  } elseif {[string match delaybuf_* $name] || [string match clkdelay_* $name]} {
    set kind chain
  } elseif {[string match clkfanout_* $name]} {
    set kind fanout
  } else {
    set kind tree
  }
  dict incr tree_cells "$kind $master"
}
puts [format "%-7s %-22s %6s %10s" kind master cells "area (um2)"]
foreach key [lsort [dict keys $tree_cells]] {
  lassign $key kind master
  set lib_cell [get_lib_cells */$master]
  puts [format "%-7s %-22s %6d %10.1f" $kind $master [dict get $tree_cells $key] \
          [expr {[dict get $tree_cells $key] * [get_property [lindex $lib_cell 0] area]}]]
}
