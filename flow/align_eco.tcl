# ------------------------------------------------------------------
# align_eco.tcl
# Alignment-loss flag on the spare cells
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Finished block and its parasitics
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

puts "Before the patch"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set db    [ord::get_db]

# The kit's Liberty allows eight loads on every output
set fanout_limit 8

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

# The database keeps the backslash of an escaped bracket
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on [$inst getName]/$pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_master {net} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    return ""
  }
  return [[[$iterm getInst] getMaster] getName]
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# A signal through its buffers back to the first driver that is not one
proc unbuffered {net} {
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "" || ![is_buffer [$iterm getInst]]} {
      return $net
    }
    set net [pin_net [$iterm getInst] A]
  }
}

# Every net of a buffer tree below a net, the net included
proc buffer_tree {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_buffer $inst]} {
        lappend nets [pin_net $inst X]
      }
    }
    incr index
  }
  return $nets
}

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
  format %.1f [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

# Of several copies of a signal, the one nearest a place with room for
# one more load
proc nearest_copy {nets place what} {
  set best ""
  foreach net [lsort -unique $nets] {
    if {[sinks $net] >= $::fanout_limit} {
      continue
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      continue
    }
    set d [distance [place_of [$iterm getInst]] $place]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no copy of $what with fewer than $::fanout_limit loads"
  }
  return $best
}

# ------------------------------------------------------------------
# Signals of the patch
# ------------------------------------------------------------------

# The counting gate of the ingest takes the first bit, the accept term
# and the open-slice term: X = first & accept | open (sg13g2_a21o_1).
# Each input is proved by its structure before it is used.
set first ""
foreach net [buffer_tree [[$block findBTerm {in_data[15]}] getNet]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && ![is_buffer $inst]} {
      if {$first ne "" || [[$inst getMaster] getName] ne "sg13g2_a21o_1" || [[$iterm getMTerm] getName] ne "A1"} {
        error "in_data\[15\] reaches more than the counting gate"
      }
      set first     $net
      set count_gate $inst
    }
  }
}
set accept [pin_net $count_gate A2]
set open   [pin_net $count_gate B1]

# accept: in_valid and in_ready through a nand2 and an inverter
set accept_inv  [[driver [unbuffered $accept]] getInst]
set accept_nand [[driver [unbuffered [pin_net $accept_inv A]]] getInst]
if {[driver_master [unbuffered $accept]] ne "sg13g2_inv_1" || ![string match sg13g2_nand2_* [[$accept_nand getMaster] getName]]} {
  error "accept term is not nand2 and inverter"
}
set accept_inputs [list [unbuffered [pin_net $accept_nand A]] [unbuffered [pin_net $accept_nand B]]]
set valid_net [[$block findBTerm in_valid] getNet]
set ready_net [[$block findBTerm in_ready] getNet]
if {[lsearch $accept_inputs $valid_net] < 0 || [lsearch $accept_inputs [unbuffered $ready_net]] < 0} {
  error "accept term is not in_valid and in_ready"
}

# open: a nand3 of three nor4s of the twelve beat-count bits
set count_bits {}
if {[driver_master $open] ne "sg13g2_nand3_1"} {
  error "open-slice term is not a nand3"
}
set open_gate [[driver $open] getInst]
foreach pin {A B C} {
  set nor [[driver [pin_net $open_gate $pin]] getInst]
  if {[[$nor getMaster] getName] ne "sg13g2_nor4_1"} {
    error "open-slice term is not a nand3 of nor4s"
  }
  foreach nor_pin {A B C D} {
    lappend count_bits [[pin_net $nor $nor_pin] getName]
  }
}
set expected_bits {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend expected_bits [db_name "u_ingest.beat_count\[$bit\]"]
}
if {[lsort $count_bits] ne [lsort $expected_bits]} {
  error "open-slice term reads [lsort $count_bits]"
}
puts "Signals: first [$first getName], accept [$accept getName], open [$open getName]"

# Neighbours of each new register: the ingest's counter, the held
# status bits and the ring-side status bits
proc registers_like {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $pattern"
  }
  return $found
}
set count_flops  [registers_like {u_ingest.beat_count\\\[*}]
set hold_flops   [registers_like {u_ring.u_bridge.status_bus\\\[*}]
set status_flops [registers_like {u_ring.u_node.status_q\\\[*}]

# Most ring-side status bits load through a mux on the take strobe,
# whose copies the new bit shares
set take_q    [pin_net [find_inst {u_ring.u_node.status_take_q$_DFF_PN0_}] Q]
set take_nets {}
foreach inst $status_flops {
  set mux [[driver [pin_net $inst D]] getInst]
  if {[[$mux getMaster] getName] eq "sg13g2_mux2_1" && [pin_net $mux A0] eq [pin_net $inst Q]
      && [unbuffered [pin_net $mux S]] eq [unbuffered $take_q]} {
    lappend take_nets [pin_net $mux S]
  }
}
if {[llength $take_nets] == 0} {
  error "no status bit loads through a mux on status_take_q"
}

# Bit 15 of the ring register loads from its logic, which gives 0
# under ring_capture; the capture term is the ring_capture pin
set ring_flop    [find_inst {u_ring.u_node.ring_data[15]$_DFFE_PN0P_}]
set ring_logic   [pin_net $ring_flop D]
set capture_nets [buffer_tree [[$block findBTerm ring_capture] getNet]]

# ------------------------------------------------------------------
# Pins of every net before the patch
# ------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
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
set cells_before [llength [$block getInsts]]

# ------------------------------------------------------------------
# Spare choice
# ------------------------------------------------------------------

# Free spares of each kind: every signal input still on a spare
# group's tie cell
proc is_tied {net} {
  set iterm [driver $net]
  expr {$iterm ne "" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}
}

proc is_spare_tie {net} {
  set iterm [driver $net]
  expr {$iterm ne "" && [string match spare_*_tie_* [[$iterm getInst] getName]]}
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![is_spare_tie [$iterm getNet]])} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && $kind ne "tie" && [is_free $inst]} {
    dict lappend free $kind $inst
  }
}

# The nearest free spare of a kind to a place, taken off the free list
proc take_spare {kind place} {
  set best ""
  foreach inst [dict get $::free $kind] {
    set d [distance [place_of $inst] $place]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no free spare $kind"
  }
  set rest {}
  foreach inst [dict get $::free $kind] {
    if {$inst ne $best} {
      lappend rest $inst
    }
  }
  dict set ::free $kind $rest
  lappend ::used $best
  puts "Spare [$best getName] ($kind) at [um [lindex [place_of $best] 0]] [um [lindex [place_of $best] 1]], [um $best_distance] um from its target"
  return $best
}

proc centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    if {[string match *dbInst* $item]} {
      set place [place_of $item]
    } else {
      set place [place_of [[driver $item] getInst]]
    }
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# A pin leaves its tie net for a net of the patch. Spares and their tie
# nets are do-not-touch, which odb enforces on every connection, so the
# mark is lifted for the edit and set again.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  set marks [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend marks $old [$old isDoNotTouch]
  }
  foreach {object mark} $marks {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach {object mark} $marks {
    $object setDoNotTouch $mark
  }
}

proc new_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net ne "NULL"} {
    error "net $name exists"
  }
  odb::dbNet_create $::block [db_name $name]
}

set used {}

# ------------------------------------------------------------------
# Set term and flag, at the ingest
# ------------------------------------------------------------------

# next = first & accept & open | flag, as an o21ai of the inverted terms
set ingest [centre [list $count_gate]]

set mark_gate [take_spare nand2 $ingest]
set mark_net  [new_net u_ingest.align_mark_n]
connect $mark_gate A [nearest_copy [list $first] [place_of $mark_gate] first]
connect $mark_gate B [nearest_copy [buffer_tree $accept] [place_of $mark_gate] accept]
connect $mark_gate Y $mark_net

set open_gate_new [take_spare inv $ingest]
set open_n_net    [new_net u_ingest.align_open_n]
connect $open_gate_new A $open
connect $open_gate_new Y $open_n_net

set flag_gate   [take_spare inv $ingest]
set flag_n_net  [new_net u_ingest.align_lost_n]
set flag_net    [new_net align_lost]
connect $flag_gate A $flag_net
connect $flag_gate Y $flag_n_net

set next_gate [take_spare o21ai $ingest]
set next_net  [new_net u_ingest.align_next]
connect $next_gate A1 $mark_net
connect $next_gate A2 $open_n_net
connect $next_gate B1 $flag_n_net
connect $next_gate Y  $next_net

set flag_flop [take_spare flop [centre [list $mark_gate $open_gate_new $flag_gate $next_gate]]]
connect $flag_flop D $next_net
connect $flag_flop Q $flag_net

# ------------------------------------------------------------------
# Status register and ring register, ring_clk side
# ------------------------------------------------------------------

set status_net  [new_net {u_ring.u_node.status_q[15]}]
set status_next [new_net {u_ring.u_node.status_next[15]}]
set status_flop [take_spare flop [centre [concat $status_flops [list $ring_flop]]]]

set take_mux [take_spare mux2 [place_of $status_flop]]
connect $take_mux A0 $status_net
connect $take_mux S  [nearest_copy $take_nets [place_of $take_mux] "the take strobe"]
connect $take_mux X  $status_next
connect $status_flop D $status_next
connect $status_flop Q $status_net

# ring_data[15] takes status_q[15] under ring_capture and its old logic
# otherwise. That logic gives 0 under ring_capture, so an OR serves as
# the select: next = capture & status | old.
set ring_next    [new_net {u_ring.u_node.ring_next[15]}]
set ring_next_n  [new_net {u_ring.u_node.ring_next_n[15]}]
set capture_gate [take_spare a21oi [place_of $ring_flop]]
connect $capture_gate A1 [nearest_copy $capture_nets [place_of $capture_gate] ring_capture]
connect $capture_gate A2 $status_net
connect $capture_gate B1 $ring_logic
connect $capture_gate Y  $ring_next_n
set ring_inv [take_spare inv [place_of $capture_gate]]
connect $ring_inv A $ring_next_n
connect $ring_inv Y $ring_next
connect $ring_flop D $ring_next

# ------------------------------------------------------------------
# Status snapshot, clk side
# ------------------------------------------------------------------

set hold_net  [new_net {u_ring.status_bus[15]}]
set hold_flop [take_spare flop [centre $hold_flops]]
connect $hold_flop D $flag_net
connect $hold_flop Q $hold_net
connect $take_mux A1 $hold_net

# ------------------------------------------------------------------
# Clock, reset and scan of the new registers
# ------------------------------------------------------------------

# Each flop takes the nearest clock leaf and reset copy of its
# neighbours, and joins their scan chain after the neighbour on its
# own clock leaf, so that shift hold sees no skew
set chain_file [open $::env(ECO_CHAINS)]
gets $chain_file
set chains [dict create]
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position clock name
  dict set chains $chain $position [list $clock $name]
}
close $chain_file

proc chain_place {name} {
  dict for {chain members} $::chains {
    dict for {position member} $members {
      if {[lindex $member 1] eq $name} {
        return [list $chain $position]
      }
    }
  }
  return ""
}

set scan_enable_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![is_tied [$iterm getNet]]} {
    lappend scan_enable_nets [$iterm getNet]
  }
}

proc join_neighbours {flop neighbours} {
  set place [place_of $flop]
  set clocks {}
  set resets {}
  foreach inst $neighbours {
    lappend clocks [pin_net $inst CLK]
    lappend resets [pin_net $inst RESET_B]
  }
  set clock [nearest_copy $clocks $place "a clock leaf of [[lindex $neighbours 0] getName]"]
  connect $flop CLK $clock

  # tie-high resets are single-load nets of their own: share the nearest
  if {[is_tied [lindex $resets 0]]} {
    set best ""
    foreach net $resets {
      set d [distance [place_of [[driver $net] getInst]] $place]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    set reset $best
  } else {
    set reset [nearest_copy $resets $place "the reset of [[lindex $neighbours 0] getName]"]
  }
  connect $flop RESET_B $reset
  connect $flop SCE [nearest_copy $::scan_enable_nets $place scan_en]

  # chain: after the nearest chained register on the same leaf whose
  # successor is no synchronizer stage
  set best ""
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $flop} {
      continue
    }
    set where [chain_place [$inst getName]]
    if {$where eq ""} {
      continue
    }
    lassign $where chain position
    set members [dict get $::chains $chain]
    if {$position == [dict size $members] - 1} {
      continue
    }
    set next_name [lindex [dict get $members [expr {$position + 1}]] 1]
    if {[string match *sync_q* $next_name] || [string match *sync_q* [$inst getName]]} {
      continue
    }
    set d [distance [place_of $inst] $place]
    if {$best eq "" || $d < $best_distance} {
      set best [list $chain $position $next_name]
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no chained register on [$clock getName] for [$flop getName]"
  }
  lassign $best chain position next_name
  set next     [find_inst [string map {\\[ [ \\] ]} $next_name]]
  set next_scd [$next findITerm SCD]
  set link     [$next_scd getNet]
  connect $flop SCD $link
  $next_scd disconnect
  $next_scd connect [pin_net $flop Q]

  set members [dict get $::chains $chain]
  set clock_name [lindex [dict get $members $position] 0]
  set renumbered [dict create]
  dict for {index member} $members {
    if {$index <= $position} {
      dict set renumbered $index $member
    } else {
      dict set renumbered [expr {$index + 1}] $member
    }
  }
  dict set renumbered [expr {$position + 1}] [list $clock_name [$flop getName]]
  dict set ::chains $chain $renumbered
  puts "Register [$flop getName]: clock [$clock getName] ([sinks $clock] loads), reset [$reset getName], chain $chain after position $position, before $next_name"
}

join_neighbours $flag_flop   [concat $count_flops [list [find_inst {u_ingest.beat_valid$_DFF_PN0_}]]]
join_neighbours $hold_flop   $hold_flops
join_neighbours $status_flop $status_flops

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
# Checks of the patch
# ------------------------------------------------------------------

if {[llength [$block getInsts]] != $cells_before} {
  error "the patch added or removed a cell"
}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_spare_tie [$iterm getNet]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}
set overloaded 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [sinks $net] > $fanout_limit && ![is_tied $net]
      && [dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    puts "Fanout: [$net getName] has [sinks $net] loads"
    incr overloaded
  }
}
if {$overloaded > 0} {
  error "$overloaded changed nets above the fanout limit"
}

set used_file [open $::env(RESULTS_DIR)/spares_used.txt w]
foreach inst $used {
  puts $used_file [$inst getName]
}
close $used_file

# ------------------------------------------------------------------
# Timing with estimated wires on the changed nets
# ------------------------------------------------------------------

# The changed nets keep their old wires in the SPEF, which warns of
# each pin that moved
estimate_parasitics -placement
suppress_message STA 1651
read_corner_spefs

puts "After the patch, with estimated wires on the changed nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -through [get_pins -of_objects [get_cells spare_*]] -digits 3 -format full_clock_expanded
  report_checks -corner $corner -path_delay min -through [get_pins -of_objects [get_cells spare_*]] -digits 3
}
report_check_types -max_fanout -max_slew -max_capacitance -violators -digits 3

# ------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------

# A net whose pins changed loses its wires and is routed again in a
# session of its own (held_route.tcl), in which every other net is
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
foreach name $changed {
  puts "  $name"
}

set changed_file [open $::env(RESULTS_DIR)/6_0_align_changed.txt w]
puts $changed_file [join $changed \n]
close $changed_file

puts "Patch summary: [llength $used] spare cells used, [llength $changed] nets to reroute"

write_def $::env(RESULTS_DIR)/6_0_align_patched.def
