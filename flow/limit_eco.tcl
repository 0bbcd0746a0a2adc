# ------------------------------------------------------------------
# limit_eco.tcl
# Pick-limit patch on the routed database of release 1.1
# ------------------------------------------------------------------

package require json

# ------------------------------------------------------------------
# Routed block and sign-off's parasitics
# ------------------------------------------------------------------

set platform_lib $::env(PLATFORM_DIR)/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners slow typ fast
foreach {corner cell_corner sram_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform_lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty -corner $corner $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
  read_liberty -corner $corner $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
}

read_db $::env(ECO_SOURCE_DB)

# Wires are read before the SDC and again after it, since the port
# budgets count from the mean clock arrival
proc read_corner_spefs {} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/srp_$corner.spef
  }
}
read_corner_spefs
set ::clock_tree_built 1
read_sdc $::env(SRP_ROOT)/constraints/flow.sdc
read_corner_spefs

source $::env(SRP_ROOT)/flow/layer_rc.tcl
source $::env(SRP_ROOT)/flow/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

puts "Before the patch"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Names
# ------------------------------------------------------------------

# The database keeps the backslash of an escaped bracket
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# ------------------------------------------------------------------
# Pins of every net before the patch
# ------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                    [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

set file  [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file

foreach name [dict get $patch nets] {
  odb::dbNet_create $block $name
}

# A register's output net takes the register's name
proc patch_net {reference} {
  if {[regexp {^register:(.*)/Q$} $reference -> register]} {
    set net [$::block findNet [db_name $register]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block [db_name $register]]
    }
    return $net
  }
  return [find_net $reference]
}

proc connect_pin {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  $iterm disconnect
  $iterm connect [patch_net $reference]
}

set added {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst   [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    connect_pin $inst $pin $reference
  }
  lappend added $inst
}

# New registers are the scan twins of the patched netlist's flops, and
# keep its instance names, which differ from their output nets' names
set scan_enable [[$block findBTerm scan_en] getNet]
set registers {}
foreach register [dict get $patch registers] {
  set master_name [regsub {^sg13g2_} [dict get $register master] sg13g2_s]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no scan twin $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name [dict get $register instance]]]
  dict for {pin reference} [dict get $register pins] {
    connect_pin $inst $pin $reference
  }
  lappend added $inst
  lappend registers [list $inst [dict get $register clock_siblings]]
}

# Each redriven net takes the patch's output as its driver
set swept_from {}
foreach item [dict get $patch redrive] {
  set net    [find_net [dict get $item net]]
  set source [find_net [dict get $item from]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend swept_from [$iterm getInst]
      $iterm disconnect
    }
  }
  foreach iterm [$source getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $source
}

foreach item [dict get $patch rewire] {
  if {[dict exists $item port]} {
    error "the patch rewires output port [dict get $item port]"
  }
  set inst  [find_inst [dict get $item instance]]
  set iterm [$inst findITerm [dict get $item pin]]
  set old   [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net [dict get $item net]]
  foreach driver [$old getITerms] {
    if {[$driver isOutputSignal]} {
      lappend swept_from [$driver getInst]
    }
  }
}

# ------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------

proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set removed {}
set queue $swept_from
while {[llength $queue] > 0} {
  set inst  [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0 || ![is_dead $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    } else {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "Dead gates removed: [llength $removed]"

# ------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------

# Each new cell starts at the centre of the placed cells it connects
# to, new cells that were already given a place included
set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || $net eq $scan_enable} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $added $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]]} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "no connected cell to place [$inst getName] by"
  }
}

# ------------------------------------------------------------------
# Nearest copies of buffered nets
# ------------------------------------------------------------------

# The kit's Liberty allows eight loads on every output
set fanout_limit 8

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# A net that the routed netlist buffers has copies of the same function,
# such as the leaves of the reset tree. Each new pin takes the copy whose
# driver lies nearest.
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

set equivalents [dict get $patch equivalents]
set moved_pins 0
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set plain [string map {\\[ [ \\] ]} [$net getName]]
    if {![dict exists $equivalents $plain]} {
      continue
    }
    set best ""
    foreach candidate [concat [list $plain] [dict get $equivalents $plain]] {
      set candidate_net [find_net $candidate]
      set place [driver_place $candidate_net]
      if {$place eq ""} {
        continue
      }
      lassign $place driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      set full [expr {[sinks $candidate_net] - ($candidate_net eq $net) >= $::fanout_limit}]
      if {$best eq "" || $full < $best_full || ($full == $best_full && $distance < $best_distance)} {
        set best $candidate_net
        set best_full $full
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_pins
    }
  }
}
puts "Pins moved to a nearer copy of their net: $moved_pins"

# ------------------------------------------------------------------
# Clocks of the new registers
# ------------------------------------------------------------------

# Each new register takes the leaf net of the nearest register that
# shares its clock in the patched netlist, among leaf nets below the
# kit's fanout limit of eight

foreach item $registers {
  lassign $item inst siblings
  lassign [$inst getLocation] x y
  set best ""
  set best_any ""
  foreach name $siblings {
    set sibling [find_inst $name]
    set net [[$sibling findITerm CLK] getNet]
    lassign [$sibling getLocation] sibling_x sibling_y
    set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
    if {$best_any eq "" || $distance < $best_any_distance} {
      set best_any $net
      set best_any_distance $distance
    }
    if {[sinks $net] < $fanout_limit && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $best_any
  }
  [$inst findITerm CLK] connect $best
  puts "Clock of [$inst getName]: [$best getName], [sinks $best] sinks"
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# A new flop joins the chain of the nearest flop of its clock, between
# that flop and the next one, so that no chain end moves. Synchronizer
# stages are passed over, since their outputs may feed nothing else.
set chain_file [open $::env(ECO_CHAINS)]
gets $chain_file
set chains [dict create]
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position clock name
  dict set chains $chain $position [list $clock $name]
}
close $chain_file

proc chain_clock {name} {
  dict for {chain members} $::chains {
    dict for {position member} $members {
      if {[lindex $member 1] eq $name} {
        return [lindex $member 0]
      }
    }
  }
  return ""
}

# The scan enable reaches the flops through a buffer tree, whose leaves
# stay within the fanout limit
proc scan_enable_near {inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach other [$::block getInsts] {
    set pin [$other findITerm SCE]
    if {$pin eq "NULL" || $other eq $inst || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {[sinks $net] >= $::fanout_limit} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach item $registers {
  lassign $item inst siblings
  set clock ""
  foreach name $siblings {
    set clock [chain_clock [db_name $name]]
    if {$clock eq ""} {
      set clock [chain_clock $name]
    }
    if {$clock ne ""} {
      break
    }
  }
  if {$clock eq ""} {
    error "no chain holds a register of the clock of [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set best ""
  dict for {chain members} $chains {
    set count [dict size $members]
    dict for {position member} $members {
      lassign $member member_clock name
      if {$member_clock ne $clock || $position == $count - 1 || [string match *sync_q* $name]} {
        continue
      }
      set next_name [lindex [dict get $members [expr {$position + 1}]] 1]
      if {[string match *sync_q* $next_name]} {
        continue
      }
      lassign [[find_inst $name] getLocation] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $position $next_name]
        set best_distance $distance
      }
    }
  }
  lassign $best chain position next_name
  set next     [find_inst $next_name]
  set next_scd [$next findITerm SCD]
  set link     [$next_scd getNet]
  [$inst findITerm SCD] connect $link
  [$inst findITerm SCE] connect [scan_enable_near $inst]
  $next_scd disconnect
  $next_scd connect [[$inst findITerm Q] getNet]

  # the chain file gets the new flop after its neighbour
  set members [dict get $chains $chain]
  set renumbered [dict create]
  dict for {index member} $members {
    if {$index <= $position} {
      dict set renumbered $index $member
    } else {
      dict set renumbered [expr {$index + 1}] $member
    }
  }
  dict set renumbered [expr {$position + 1}] [list $clock [$inst getName]]
  dict set chains $chain $renumbered
  puts "Scan: [$inst getName] in chain $chain after position $position"
}

set chain_out [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_out "chain\tposition\tclock\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  foreach position [lsort -integer [dict keys $members]] {
    lassign [dict get $members $position] clock name
    puts $chain_out "$chain\t$position\t$clock\t$name"
  }
}
close $chain_out

# ------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------

# A net that the new pins take over the fanout limit gives them a
# buffer of their own at their centre. repair_design would rebuffer the
# whole net and resize cells of release 1.1, which then move.
set buffer_master [$db findMaster sg13g2_buf_2]
set fanout_buffers 0
set new_pins [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend new_pins [$net getName] $iterm
  }
}
dict for {name pins} $new_pins {
  set net [$block findNet $name]
  if {[sinks $net] <= $fanout_limit} {
    continue
  }
  incr fanout_buffers
  set buffer [odb::dbInst_create $block $buffer_master eco_limit_fanout_$fanout_buffers]
  set branch [odb::dbNet_create $block eco_limit_fanout_net_$fanout_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer_x [expr {$sum_x / [llength $pins]}]
  set buffer_y [expr {$sum_y / [llength $pins]}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  lappend added $buffer

  # the nearest old loads follow while the net, buffer included, is over
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $buffer} {
      lassign [[$iterm getInst] getLocation] x y
      lappend others [list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $iterm]
    }
  }
  foreach item [lsort -integer -index 0 $others] {
    if {[sinks $net] <= $fanout_limit} {
      break
    }
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $branch
    lappend pins $iterm
  }
  puts "Fanout: $name keeps [sinks $net] loads, [llength $pins] behind [$buffer getName]"
}
puts "Fanout buffers: $fanout_buffers"

# ------------------------------------------------------------------
# Legalization and timing
# ------------------------------------------------------------------

# Only new and resized cells may move
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters_before $name]
        && [dict get $::masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize

estimate_parasitics -placement
read_corner_spefs

puts "After the patch, with estimated wires on the changed nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_limit_*]] -digits 3 -format full_clock_expanded
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_limit_*]] -digits 3

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
legalize
report_check_types -max_fanout -max_slew -max_capacitance -violators -digits 3

puts "After the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------

# A net whose pins changed loses its wires and is routed again in a
# session of its own (limit_route.tcl), in which every other net is
# held as it was; the patched layout goes there as DEF
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed $name
}
puts "Nets to reroute: [llength $changed]"

set changed_file [open $::env(RESULTS_DIR)/6_0_limit_changed.txt w]
puts $changed_file [join $changed \n]
close $changed_file

set added_count 0
set added_file [open $::env(RESULTS_DIR)/6_0_limit_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} {
    puts $added_file [$inst getName]
    incr added_count
  }
}
close $added_file
puts "Patch summary: [llength $registers] registers, [llength [dict get $patch cells]] gates, [llength $removed] dead gates removed, $added_count cells added in all, [llength $changed] nets to reroute"

write_def $::env(RESULTS_DIR)/6_0_limit_patched.def
