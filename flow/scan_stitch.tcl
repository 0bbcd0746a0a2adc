# ------------------------------------------------------------------
# scan_stitch.tcl
# Stitch eight scan chains by cell location
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a net, through clock gates and buffers
proc clock_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach pin_name {CLK A} {
      set input [$inst findITerm $pin_name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_port [$input getNet]]
      }
    }
  }
  return ""
}

# Units in a serpentine of vertical bands, west to east, so that
# neighbours in the list are neighbours on the die
proc serpentine {units band_width} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {int($x / $band_width)}]
    set key  [expr {$band % 2 == 0 ? $y : -$y}]
    lappend keyed [list $band $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# ------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------

set flops [dict create clk {} ring_clk {}]
set first_stages {}

foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }

  # spare flops stay out of the chains, with their inputs tied
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
  if {[regexp {^(.*)\.sync_q\\?\[0\\?\]} [$inst getName] -> prefix]} {
    lappend first_stages $inst
  }
}

# A synchronizer's first stage travels with its second stage, which
# follows it in the chain. Its output then feeds that stage alone, and
# no chain can end on it.
set partner [dict create]
foreach inst $first_stages {
  set second_name [string map {{sync_q\[0\]} {sync_q\[1\]} {sync_q[0]} {sync_q[1]}} [$inst getName]]
  set second [$block findInst $second_name]
  if {$second eq "NULL"} {
    error "no second stage for [$inst getName]"
  }
  dict set partner $inst $second
}

set units [dict create clk {} ring_clk {}]
dict for {clock members} $flops {
  foreach inst $members {
    if {[dict exists $partner $inst]} {
      dict lappend units $clock [list $inst [dict get $partner $inst]]
    } elseif {$inst ni [dict values $partner]} {
      dict lappend units $clock [list $inst]
    }
  }
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# Chains 0 to 6 share the clk flops in equal parts of one serpentine,
# chain 7 takes every ring_clk flop, so no chain changes clock.
set band_width [expr {round(40.0 * $dbu)}]
set clk_chains 7

set clk_units [serpentine [dict get $units clk] $band_width]
set clk_total [llength [dict get $flops clk]]

set chains {}
set chain {}
set filled 0
foreach unit $clk_units {
  set target [expr {round(double($clk_total) * ([llength $chains] + 1) / $clk_chains)}]
  if {$filled >= $target && [llength $chains] < $clk_chains - 1} {
    lappend chains $chain
    set chain {}
  }
  foreach inst $unit {
    lappend chain $inst
    incr filled
  }
}
lappend chains $chain

set ring_chain {}
foreach unit [serpentine [dict get $units ring_clk] $band_width] {
  lappend ring_chain {*}$unit
}
lappend chains $ring_chain

# ------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------

# scan_out is the last flop's Q in functional mode too, so each chain
# ends on a flop with a reset, or the port is unknown after reset. Most
# flops have none, and some chains hold none, so a chain that needs one
# takes the nearest reset flop of its clock from any chain, and that
# flop's own chain closes over the gap.
proc has_reset {inst} {
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set synchronizer_stages [concat [dict keys $partner] [dict values $partner]]
set chain_ends {}
for {set k 0} {$k < [llength $chains]} {incr k} {
  set last [lindex $chains $k end]
  lappend chain_ends [expr {[has_reset $last] && $last ni $synchronizer_stages ? $last : ""}]
}

for {set k 0} {$k < [llength $chains]} {incr k} {
  if {[lindex $chain_ends $k] ne ""} {
    continue
  }
  lassign [[lindex $chains $k end] getLocation] end_x end_y
  set best ""
  for {set j 0} {$j < [llength $chains]} {incr j} {
    if {($j < $clk_chains) != ($k < $clk_chains)} {
      continue
    }
    foreach inst [lindex $chains $j] {
      if {$inst in $chain_ends || $inst in $synchronizer_stages || ![has_reset $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best          $inst
        set best_chain    $j
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no flop with a reset left to end scan chain $k"
  }
  set donor [lindex $chains $best_chain]
  set index [lsearch -exact $donor $best]
  lset chains $best_chain [lreplace $donor $index $index]
  set members [lindex $chains $k]
  lappend members $best
  lset chains $k $members
  lset chain_ends $k $best
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set chain_file    [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tclock\tinstance"

for {set k 0} {$k < [llength $chains]} {incr k} {
  set members [lindex $chains $k]
  set clock   [expr {$k < $clk_chains ? "clk" : "ring_clk"}]

  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  set position 0
  foreach inst $members {
    set data_pin [$inst findITerm SCD]
    $data_pin disconnect
    $data_pin connect $previous

    set output_pin [$inst findITerm Q]
    set previous   [$output_pin getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${k}_$position"]
      $output_pin connect $previous
    }
    puts $chain_file "$k\t$position\t$clock\t[$inst getName]"
    incr position
  }

  # The RTL ties scan_out low. Its tie cell gives way to a buffer from
  # the last flop of the chain.
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "Scan chain $k: [llength $members] $clock flops"
}

close $chain_file
