# ------------------------------------------------------------------
# clock_balance.tcl
# Trim the tree builder's delay chains to the deepest branch
# ------------------------------------------------------------------

# The tree builder balances each gated branch with chains of delay
# buffers (delaybuf_*), but its own estimate of the branches below the
# gates differs from the timer's, and some chains hold the ingest and
# lane branches up to 0.4 ns after the deepest register that the chains
# above it do not delay. Each chain loses the buffers that keep its
# sinks after that register,
# while its earliest flop stays within the skew aim of it. The SRAM
# clock pins were moved ahead of their read registers on purpose, so
# they get a bound of their own, inside the 0.6 ns skew limit. In run 18
# the deepest branch arrived 0.16 ns later with extracted wires than in
# this stage's estimate, while the store macro's clock did not, and the
# skew reached 0.591 ns with bounds of 0.50 and 0.55 ns; the bounds
# leave that much of the limit.
set skew_aim        0.35
set macro_skew_aim  0.40
set earliest_margin 0.10

set sinks [sta::all_registers -clock_pins]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sinks {*}[get_pins -of_objects $macro -filter "name =~ *_CLK"]
}

proc driver_pin {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return $driver
  }
  return ""
}

# Delay buffers from the root down to each sink, and the deepest
# register once the delay buffers above each register are taken out.
# In a trial of the tree stage that counted only the branches without a
# delay buffer, a lane branch whose chains were all removed stayed
# 0.54 ns deeper than that figure, and the store branches were cut to
# 0.99 ns below the lane.
set chain_of  [dict create]
set path_of   [dict create]
set arrival   [dict create]
set deepest   0.0
foreach sink $sinks {
  set late [get_property $sink arrival_max_rise]
  if {$late eq "" || $late eq "INF"} {
    continue
  }
  set name [get_full_name $sink]
  dict set arrival $name $late
  set buffers {}
  set chain_delay 0.0
  set pin $sink
  while {[set driver [driver_pin $pin]] ne ""} {
    set inst  [get_cells -of_objects $driver]
    set input [get_pins -quiet -of_objects $inst -filter "lib_pin_name == A || lib_pin_name == CLK"]
    if {[string match delaybuf_* [get_full_name $inst]]} {
      set buffers [linsert $buffers 0 [get_full_name $inst]]
      set chain_delay [expr {$chain_delay + [get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
    }
    if {$input eq ""} {
      break
    }
    set pin $input
  }
  dict set path_of $name $buffers
  if {![string match *_CLK $name] && $late - $chain_delay > $deepest} {
    set deepest [expr {$late - $chain_delay}]
  }
}
set earliest 1e9
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $arrival $name]} {
    set earliest [expr {min($earliest, [dict get $arrival $name])}]
  }
}
puts [format "Deepest register with its delay buffers taken out: %.3f ns, earliest register %.3f ns" $deepest $earliest]

# A chain starts at a delay buffer whose driver is no delay buffer with a
# single load, and runs down while each buffer drives only the next
set block [ord::get_db_block]
proc single_delay_load {inst_name} {
  set net [[[ord::get_db_block] findInst $inst_name] findITerm X]
  set loads {}
  foreach iterm [[$net getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] == 1 && [string match delaybuf_* [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return ""
}

set chains        [dict create]
set chain_members [dict create]
dict for {name buffers} $path_of {
  set chain_list {}
  set current {}
  foreach buffer $buffers {
    lappend current $buffer
    if {[single_delay_load $buffer] eq ""} {
      lappend chain_list $current
      set current {}
    }
  }
  dict set chain_of $name $chain_list
  foreach chain $chain_list {
    dict lappend chains [lindex $chain 0] $name
    dict set chain_members [lindex $chain 0] $chain
  }
}

# Chains nearest the root first, each seeing what was taken above it
set order {}
dict for {head names} $chains {
  set depth 0
  foreach chain [dict get $chain_of [lindex $names 0]] {
    if {[lindex $chain 0] eq $head} {
      break
    }
    incr depth
  }
  lappend order [list $depth $head]
}

set removed_delay [dict create]
set removed_count 0
foreach item [lsort -integer -index 0 $order] {
  set head    [lindex $item 1]
  set members [dict get $chain_members $head]
  set late        -1e9
  set early       1e9
  set early_macro 1e9
  foreach name [dict get $chains $head] {
    set shifted [expr {[dict get $arrival $name] - ([dict exists $removed_delay $name] ? [dict get $removed_delay $name] : 0.0)}]
    set late [expr {max($late, $shifted)}]
    if {[string match *_CLK $name]} {
      set early_macro [expr {min($early_macro, $shifted)}]
    } else {
      set early [expr {min($early, $shifted)}]
    }
  }
  set first_input [lindex [get_pins -of_objects [get_cells $head] -filter "direction == input"] 0]
  set last_output [lindex [get_pins -of_objects [get_cells [lindex $members end]] -filter "direction == output"] 0]
  set step [expr {([get_property $last_output arrival_max_rise] - [get_property $first_input arrival_max_rise]) / [llength $members]}]
  # Setup slack of the paths that the chain's registers launch and of
  # those that they capture. Each buffer taken out moves step from the
  # capture side to the launch side, so a chain whose registers launch
  # the worse paths loses half the difference as well, down to the skew
  # aim below the deepest register, or to earliest_margin above the
  # earliest register of the tree where that is lower. The earliest
  # registers are cells near the root and read about 0.1 ns earlier on
  # extracted wires than the deepest branch (run 20), hence the margin.
  set launch  1e9
  set capture 1e9
  foreach name [dict get $chains $head] {
    if {[string match *_CLK $name]} {
      continue
    }
    set register [get_cells -of_objects [get_pins $name]]
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set launch [expr {min($launch, $slack)}]
      }
    }
    foreach pin [get_pins -of_objects $register -filter "lib_pin_name == D"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set capture [expr {min($capture, $slack)}]
      }
    }
  }
  set useful 0
  if {$launch < 1e8 && $capture < 1e8 && $capture > $launch} {
    set useful [expr {int(floor(($capture - $launch) / (2 * $step)))}]
  }
  set lowest [expr {min($deepest - $skew_aim, $earliest + $earliest_margin)}]
  set count [expr {min([llength $members], max(int(ceil(($late - $deepest) / $step)), $useful),
                      int(floor(($early - $lowest) / $step)),
                      int(floor(($early_macro - ($deepest - $macro_skew_aim)) / $step)))}]
  puts [format "Chain %-18s %2d buffers, flops %.3f to %.3f ns, launch slack %.3f, capture slack %.3f, removes %d" \
          $head [llength $members] $early $late [expr {min($launch, 99.0)}] [expr {min($capture, 99.0)}] [expr {max($count, 0)}]]
  if {$count <= 0} {
    continue
  }

  # The last buffers of the chain go, and their loads move up
  foreach buffer [lrange $members end-[expr {$count - 1}] end] {
    set inst   [$block findInst $buffer]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed_count
  }
  foreach name [dict get $chains $head] {
    dict set removed_delay $name [expr {([dict exists $removed_delay $name] ? [dict get $removed_delay $name] : 0.0) + $count * $step}]
  }
}
puts "Delay buffers removed: $removed_count"
