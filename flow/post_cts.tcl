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
# Clock gates beside their root buffers
# ------------------------------------------------------------------

# The tree builder puts the root buffers of a gate's branch where the
# branch needs them, up to 125 um from the gate. The search unit's gate
# (sg13g2_slgcp_1, the kit's only gate) then drove two sg13g2_buf_16
# inputs over that wire at 373 ps of slew and took 0.41 ns at the slow
# corner in run 15. A gate that drives only buffers moves to their
# centre; the strong leaf buffer above it drives the longer wire to its
# clock pin instead.
set block [ord::get_db_block]
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set loads 0
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  incr gates_moved
}
puts "Clock gates moved to their root buffers: $gates_moved"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# The deepest branch one level up
# ------------------------------------------------------------------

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

# Delay of the tree builder's delay buffers from the root down to a
# pin, remembered for each instance on the way
proc chain_delay {pin} {
  set path {}
  set above 0.0
  while {1} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[info exists ::chain_memo($name)]} {
      set above $::chain_memo($name)
      break
    }
    set input [get_pins -quiet -of_objects $inst -filter "lib_pin_name == A || lib_pin_name == CLK"]
    set own 0.0
    if {[string match delaybuf_* $name] && $input ne ""} {
      set own [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
    }
    lappend path [list $name $own]
    if {$input eq ""} {
      break
    }
    set pin $input
  }
  foreach item [lreverse $path] {
    set above [expr {$above + [lindex $item 1]}]
    set ::chain_memo([lindex $item 0]) $above
  }
  return $above
}

# The register that is latest once the delay buffers above it are taken
# out: the branch that every chain is trimmed to
proc latest_clock_sink {} {
  array unset ::chain_memo
  set latest ""
  set late   -1.0
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set natural [expr {$arrival - [chain_delay $pin]}]
    if {$natural > $late} {
      set late   $natural
      set latest $pin
    }
  }
  return [list $latest $late]
}

proc top_gate {sink} {
  set gate ""
  set pin  $sink
  while {1} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of_objects $driver]
    if {[get_property $inst ref_name] eq "sg13g2_slgcp_1"} {
      set gate $inst
    }
    set input [get_pins -quiet -of_objects $inst -filter "lib_pin_name == A || lib_pin_name == CLK"]
    if {$input eq ""} {
      break
    }
    set pin $input
  }
  return $gate
}

# The tree builder reaches each gate from the leaf level of an H-tree
# whose branches run out and back: in run 17 the search unit's gate took
# its clock from a leaf buffer 240 um east and 280 um north of it,
# 0.74 ns after the port, and its branch held the latest registers. The gate at the top of
# the branch that holds the latest register takes its clock from the
# buffer above its leaf buffer, while that buffer drives fewer than
# eight loads and the latest register arrives at least 20 ps earlier for
# it. Registers count with the tree builder's delay buffers above them
# taken out, since every chain is then trimmed to the deepest of them
# (clock_balance.tcl).
set block [ord::get_db_block]
for {set step 0} {$step < 6} {incr step} {
  lassign [latest_clock_sink] sink late
  set gate [top_gate $sink]
  if {$gate eq ""} {
    break
  }
  set gate      [sta::sta_to_db_inst $gate]
  set clock_pin [$gate findITerm CLK]
  set leaf_net  [$clock_pin getNet]
  set leaf      [clock_driver $leaf_net]
  if {![is_clock_buffer $leaf]} {
    break
  }
  set upper_net [[[$leaf getInst] findITerm A] getNet]
  set upper     [clock_driver $upper_net]
  if {![is_clock_buffer $upper] || [llength [$upper_net getITerms]] > 8} {
    break
  }
  $clock_pin disconnect
  $clock_pin connect $upper_net
  estimate_parasitics -placement
  lassign [latest_clock_sink] new_sink new_late
  if {$new_late > $late - 0.02} {
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    estimate_parasitics -placement
    break
  }
  puts [format "Gate %s one level up: latest register %.3f ns, was %.3f ns" [$gate getName] $new_late $late]
}

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder gives the SRAM clock pins a tree of their own, which
# arrived 0.4 to 0.5 ns after the registers that take the read data.
# Each SRAM clock pin moves up its branch, one buffer at a time, until
# it arrives 80 ps before the earliest of those registers at the slow
# corner. With 30 ps, one macro was 24 ps late at the fast corner in
# run 7. The buffers left without loads are removed.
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

# The chains are trimmed on the tree builder's buffers, the buffers are
# sized, and the chains are trimmed again, since a small chain buffer
# that drives a long wire is slower than the strong one it replaced (a
# chain of 15 above the control registers arrived 0.3 ns late after the
# first sizing). The second sizing takes the loads that the second trim
# moved.
estimate_parasitics -placement
source $::env(SRP_ROOT)/flow/clock_balance.tcl
estimate_parasitics -placement
source $::env(SRP_ROOT)/flow/clock_sizes.tcl
estimate_parasitics -placement
source $::env(SRP_ROOT)/flow/clock_balance.tcl
estimate_parasitics -placement
source $::env(SRP_ROOT)/flow/clock_sizes.tcl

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
