# ------------------------------------------------------------------
# post_cts.tcl
# SRAM clocks, port budgets on the built tree, repair
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# The port delays refer to the mean clock arrival at the registers, so
# the SDC is read again once the tree exists
set ::clock_tree_built 1
source $::env(SRP_SDC_FILE)
source $::env(SRP_ROOT)/flow/clock_wires.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder gives the SRAM clock pins a tree of their own, which
# arrived 0.4 to 0.5 ns after the registers that take the read data.
# Each SRAM clock pin moves up its branch, one buffer at a time, until
# it arrives 80 ps before the earliest of those registers at the slow
# corner. With 30 ps, one macro was 24 ps late at the fast corner in
# run 7. The buffers left without loads are removed.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {iterm} {
  return [expr {$iterm ne "" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]}]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set target ""
  foreach output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "lib_pin_name == CLK"]
      if {$clock_pin ne ""} {
        set arrival [late_arrival $clock_pin]
        if {$target eq "" || $arrival < $target} {
          set target $arrival
        }
      }
    }
  }
  if {$target eq ""} {
    error "no read register found for [$inst getName]"
  }

  foreach iterm [$inst getITerms] {
    if {![string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set net     [$iterm getNet]
    set arrival [late_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    while {$arrival > $target - 0.08 && [is_clock_buffer [clock_driver $net]]} {
      set input   [[[clock_driver $net] getInst] findITerm A]
      set net     [$input getNet]
      set arrival [late_arrival [get_pins [[$input getInst] getName]/A]]
    }
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "SRAM %-34s clock %.3f ns, read registers from %.3f ns" [$inst getName] $arrival $target]
}

set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}

# ------------------------------------------------------------------
# Clock fanout and delay chains
# ------------------------------------------------------------------

source $::env(SRP_ROOT)/flow/clock_fanout.tcl
detailed_placement

estimate_parasitics -placement
source $::env(SRP_ROOT)/flow/clock_balance.tcl

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

# Timing repair left three signal nets above the fanout limit in run 7,
# and sign-off's extraction read slews up to 2% and loads up to 37% over
# the limits that the placement estimate had met
repair_design -slew_margin 10 -cap_margin 30

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
