# ------------------------------------------------------------------
# check_floorplan.tcl
# Hold the placed block and flow settings to the floorplan
# ------------------------------------------------------------------

if {[ord::get_db_block] eq "NULL"} {
  read_db build/flow/results/ihp-sg13g2/srp/base/3_3_place_gp.odb
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0

# A miss that signoff/pending lists under the item's own key is printed
# as OPEN with the listed reason and does not fail the check
set pending [dict create]
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^([a-z_]+)\s+(.+)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

proc verdict {ok item detail} {
  global failures pending
  if {$ok} {
    puts "PASS $item: $detail"
  } elseif {[dict exists $pending $item]} {
    puts "OPEN $item: $detail; listed in signoff/pending: [dict get $pending $item]"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq "TopMetal1"}] "routing layers" \
  "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# Cells and macros over the core, as OpenROAD counts it. The outline is
# sized for the routed block, and the clock tree and repair add about
# 3 points after global placement, hence the tolerance.
set target_pct    52.0
set tolerance_pct 3.5

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set util_pct  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

verdict [expr {abs($util_pct - $target_pct) <= $tolerance_pct}] "utilization" \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2), target %.1f +- %.1f" \
     $util_pct [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
     $target_pct $tolerance_pct]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set lanes  [dict create]
set stores [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"
      && [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_ram\.u_macro$} $name -> index]} {
    dict set lanes $index $inst
  }
  if {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist"
      && [regexp {^g_store\\?\[(\d+)\\?\]\.u_store\.u_macro$} $name -> index]} {
    dict set stores $index $inst
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

verdict [expr {[dict size $lanes] == 8 && [dict size $stores] == 2 && [llength $macros] == 10}] \
  "macro count" "[dict size $lanes] lanes, [dict size $stores] stores, [llength $macros] blocks"

# Legal: fixed, inside the core, on the 5 nm grid, R0 or MX, no overlap
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  verdict [expr {$inside && $on_grid && [$inst isFixed]
                 && [$inst getOrient] in {R0 MX}}] "macro $name" \
    "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), [$inst getPlacementStatus]"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      verdict 0 "macro overlap" "$name and [$other getName]"
    }
  }
}

# Keep-outs: no placement row reaches into a macro's halo
set intruders 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo_x && [$row_box xMin] < [$box xMax] + $halo_x
        && [$row_box yMax] > [$box yMin] - $halo_y && [$row_box yMin] < [$box yMax] + $halo_y} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "macro keep-outs" \
  "$intruders rows inside halos of [um $halo_x] x [um $halo_y] um"

# ------------------------------------------------------------------
# Lane rows and stores
# ------------------------------------------------------------------

# Rows from north to south, with the orientation that faces the pins
# into the shared channel
set lane_rows {
  N1 {0 1} R0
  N2 {2 3} MX
  S2 {4 5} R0
  S1 {6 7} MX
}

set row_y {}
foreach {row pair orient} $lane_rows {
  lassign $pair west east
  if {![dict exists $lanes $west] || ![dict exists $lanes $east]} {
    verdict 0 "row $row" "lanes $pair missing"
    continue
  }
  set west_box [[dict get $lanes $west] getBBox]
  set east_box [[dict get $lanes $east] getBBox]
  set same_row [expr {[$west_box yMin] == [$east_box yMin] && [$west_box xMax] < [$east_box xMin]}]
  set oriented [expr {[[dict get $lanes $west] getOrient] eq $orient
                      && [[dict get $lanes $east] getOrient] eq $orient}]
  verdict [expr {$same_row && $oriented}] "row $row" \
    "lanes $west and $east at y [um [$west_box yMin]], $orient"
  lappend row_y [$west_box yMin] [$west_box yMax]
}

if {[llength $row_y] == 8} {
  lassign $row_y n1_y0 n1_y1 n2_y0 n2_y1 s2_y0 s2_y1 s1_y0 s1_y1
  set min_channel [expr {round(40 * $dbu) + 2 * $halo_y}]
  verdict [expr {$n1_y1 == [$core yMax] && $s1_y0 == [$core yMin]}] "rows N1 and S1 flush" \
    "N1 top [um $n1_y1], S1 bottom [um $s1_y0], core [um [$core yMin]] to [um [$core yMax]]"
  verdict [expr {$n1_y0 - $n2_y1 >= $min_channel && $s2_y0 - $s1_y1 >= $min_channel}] "channels N and S" \
    "[um [expr {$n1_y0 - $n2_y1}]] and [um [expr {$s2_y0 - $s1_y1}]] um, at least [um $min_channel]"
  verdict [expr {$n2_y0 > $s2_y1}] "corridor" "[um [expr {$n2_y0 - $s2_y1}]] um between N2 and S2"
}

set lane_x1 [$core xMin]
foreach inst [dict values $lanes] {
  set lane_x1 [expr {max($lane_x1, [[$inst getBBox] xMax])}]
}

foreach {index edge orient} {0 north R0 1 south MX} {
  if {![dict exists $stores $index]} {
    verdict 0 "store $index" "missing"
    continue
  }
  set inst [dict get $stores $index]
  set box  [$inst getBBox]
  if {$edge eq "north"} {
    set flush [expr {[$box yMax] == [$core yMax]}]
  } else {
    set flush [expr {[$box yMin] == [$core yMin]}]
  }
  verdict [expr {$flush && [$inst getOrient] eq $orient && [$box xMin] > $lane_x1}] "store $index" \
    "$orient, flush $edge, x [um [$box xMin]] east of lanes ending at [um $lane_x1]"
}

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------

set store_x0 [$core xMax]
if {[dict exists $stores 1]} {
  set store_x0 [[[dict get $stores 1] getBBox] xMin]
}

set sides {
  {^in_}                   west
  {^(out_|ring_)}          east
  {^(test_mode|scan_)}     south
  {^(clk|rst_n)$}          south
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set expected $side
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    verdict 0 "pin side $name" "not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set actual inside
  if {[$box xMin] <= [$die xMin]} { set actual west }
  if {[$box xMax] >= [$die xMax]} { set actual east }
  if {[$box yMin] <= [$die yMin]} { set actual south }
  if {[$box yMax] >= [$die yMax]} { set actual north }

  set ok [expr {$actual eq $expected}]
  set detail "$actual at ([um $x], [um $y]), expected $expected"
  if {$ok && $name in {clk rst_n}} {
    set ok [expr {$x > $lane_x1 && $x < $store_x0}]
    append detail ", between lanes and store 1"
  }
  if {$ok} {
    incr pins_ok
  } else {
    verdict 0 "pin side $name" $detail
  }
}
verdict [info exists pins_ok] "pin sides" "[expr {[info exists pins_ok] ? $pins_ok : 0}] signal pins on their edges"

# ------------------------------------------------------------------
# Supply taps and TopMetal2
# ------------------------------------------------------------------

set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set shapes_on_top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_metal2} {
        incr shapes_on_top
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} {
        incr shapes_on_top
      }
    }
  }
}
verdict [expr {$shapes_on_top == 0}] "TopMetal2" "$shapes_on_top shapes"

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set north 0
  set south 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {[$box yMax] >= [$die yMax]} { incr north }
        if {[$box yMin] <= [$die yMin]} { incr south }
      }
    }
  }
  verdict [expr {$north + $south == 5 && abs($north - $south) == 1}] "taps $net_name" \
    "$north north and $south south on TopMetal1"
}

# ------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------

# A metal-only ECO names the spare cells it connected, one a line, in
# the file that SPARES_USED gives. They are held as ordinary cells, and
# a used spare flop counts among the scan flops.
set spares_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {[file exists $::env(SPARES_USED)]} {
    set file [open $::env(SPARES_USED)]
    foreach line [split [read $file] "\n"] {
      if {[string trim $line] ne ""} {
        lappend spares_used [string trim $line]
      }
    }
    close $file
    set spares_used [lsort -unique $spares_used]
    puts "spares used: [llength $spares_used][expr {[llength $spares_used] ? " ([join $spares_used {, }])" : ""}]"
  } else {
    verdict 0 "spares used" "no list $::env(SPARES_USED)"
  }
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Clock port behind a net, through clock gates and tree buffers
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

# Scan inputs and scan_out ports that a net reaches, through the
# buffers that repair puts on long or fast shift paths
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads $inst
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"
      && (![string match spare_* [$inst getName]] || [$inst getName] in $spares_used)} {
    incr scan_flops
  }
}

set chained    0
set lengths    {}
set first_stage {\.sync_q\\?\[0\\?\]}
for {set k 0} {$k < 8} {incr k} {
  set expected [expr {$k < 7 ? "clk" : "ring_clk"}]
  set bterm    [$block findBTerm "scan_in\[$k\]"]
  set loads    {}
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set loads [scan_loads [$bterm getNet]]
  }

  set members     {}
  set end         ""
  set problems    {}
  set last_name   ""
  set after_first ""
  while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0]]} {
    set inst [lindex $loads 0]
    set name [$inst getName]
    if {$after_first ne "" && [string map {{sync_q\[0\]} {sync_q\[1\]}} $after_first] ne $name} {
      lappend problems "first stage $after_first feeds $name"
    }
    set after_first [expr {[regexp $first_stage $name] ? $name : ""}]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $expected} {
      lappend problems "$name on $clock"
    }
    lappend members $inst
    set last_name $name
    if {[llength $members] > $scan_flops} {
      lappend problems "loop"
      break
    }
    set loads [scan_loads [[$inst findITerm Q] getNet]]
  }
  if {[llength $loads] == 1} {
    set end [lindex $loads 0]
  } else {
    lappend problems "[llength $loads] scan loads after [llength $members] flops"
  }
  if {$end ne "scan_out\[$k\]"} {
    lappend problems "ends at '$end'"
  }
  if {[regexp $first_stage $last_name]} {
    lappend problems "ends on first stage $last_name"
  }

  incr chained [llength $members]
  lappend lengths [llength $members]
  verdict [expr {[llength $members] > 0 && [llength $problems] == 0}] "scan chain $k" \
    "[llength $members] $expected flops to '$end'[expr {[llength $problems] ? ", [lrange $problems 0 4]" : ""}]"
}

# Each chain that ends on a reset flop takes one from a neighbour, so
# lengths may spread by a few flops beyond the even split
set clk_lengths [lsort -integer [lrange $lengths 0 6]]
verdict [expr {[lindex $clk_lengths end] - [lindex $clk_lengths 0] <= 4}] "scan balance" \
  "clk chains of [lindex $clk_lengths 0] to [lindex $clk_lengths end] flops"
verdict [expr {$chained == $scan_flops}] "scan coverage" "$chained of $scan_flops scan flops on chains"

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Groups of the spare grid (flow/spares.tcl): complete, fixed and kept
# from repair, inputs on tie cells, outputs open, clear of every macro
# keep-out, and near enough to any standard-cell row that a fix finds
# one within reach. A used spare stays fixed, kept and in its group,
# but no input may remain open or on its group's tie cells, and it may
# drive logic. A constant from the logic's own tie cells is allowed, as
# a flop without reset needs one on RESET_B.
set spare_kinds {nand2_0 nand2_1 nand2_2 nor2_0 nor2_1 inv_0 inv_1 o21ai_0 o21ai_1 a21oi_0 mux2_0 buf_0 flop_0}
set spare_min_groups 30
set spare_reach_um   550
set spare_area_pct   {0.5 2.0}

set groups      [dict create]
set spare_area  0.0
set problems    {}
set keepouts    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach name $spares_used {
  if {![regexp {^spare_\d+_.+$} $name] || [$block findInst $name] eq "NULL"} {
    lappend problems "$name listed as used is no spare cell"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_(.+)$} $name -> group label]} {
    continue
  }
  set used [expr {$name in $spares_used}]
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  dict lappend groups $group $label
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {![$inst isDoNotTouch]} {
    lappend problems "$name can be resized or removed"
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend problems "$name inside a macro keep-out"
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      set tied       0
      set spare_tied 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} {
            continue
          }
          if {[[[$other getInst] getMaster] getName] eq "sg13g2_tielo"} {
            set tied 1
          }
          if {[regexp {^spare_\d+_tie_\d+$} [[$other getInst] getName]]} {
            set spare_tied 1
          }
        }
      }
      if {$used && $net eq "NULL"} {
        lappend problems "$name/[$mterm getName] open"
      } elseif {$used && $spare_tied} {
        lappend problems "$name/[$mterm getName] on a tie net"
      } elseif {!$used && !$tied} {
        lappend problems "$name/[$mterm getName] not tied"
      }
    } elseif {!$used && ![string match sg13g2_tie* [$master getName]] && $net ne "NULL"
              && [llength [$net getITerms]] > 1} {
      lappend problems "$name/[$mterm getName] drives logic"
    }
  }
}
dict for {group labels} $groups {
  foreach kind $spare_kinds {
    if {[lsearch -exact $labels $kind] < 0} {
      lappend problems "spare_$group lacks $kind"
    }
  }
}

# Reach: every row is sampled every 50 um, and the nearest group's
# first cell must lie within the reach, counted east-west plus
# north-south. The rows beside the clock trunk's blockage are 45 um
# wide, too narrow for a group, and lie farthest from one.
# A group's first cell is its westmost, whatever order the database
# keeps its cells in (a database read back from DEF keeps another)
proc group_corner {group labels} {
  set corner {}
  foreach label $labels {
    set box [[[ord::get_db_block] findInst "spare_${group}_$label"] getBBox]
    if {$corner eq "" || [$box xMin] < [lindex $corner 0]} {
      set corner [list [$box xMin] [$box yMin]]
    }
  }
  return $corner
}

set centres {}
dict for {group labels} $groups {
  lappend centres [group_corner $group $labels]
}
set worst_reach 0
set worst_spot  ""
set step [expr {50 * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set nearest 1e12
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - [$box yMin]))}]
    }
    if {$nearest > $worst_reach} {
      set worst_reach $nearest
      set worst_spot  "([um $x], [um [$box yMin]])"
    }
  }
}

foreach group [lsort -integer [dict keys $groups]] {
  lassign [group_corner $group [dict get $groups $group]] corner_x corner_y
  puts "spare group $group at [um $corner_x] [um $corner_y]"
}

set logic_area [expr {$cell_area - $spare_area}]
set area_pct   [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0}]
verdict [expr {[dict size $groups] >= $spare_min_groups && [llength $problems] == 0}] "spare groups" \
  "[dict size $groups] groups, at least $spare_min_groups[expr {[llength $problems] ? ", [lrange $problems 0 4]" : ""}]"
verdict [expr {$worst_reach <= $spare_reach_um * $dbu}] "spare reach" \
  "[um $worst_reach] um from the row at $worst_spot to its nearest group, at most $spare_reach_um"
verdict [expr {$area_pct >= [lindex $spare_area_pct 0] && $area_pct <= [lindex $spare_area_pct 1]}] "spare area" \
  [format "%.0f um2, %.2f%% of the other standard cells, %s to %s%%" [expr {$spare_area / $dbu / $dbu}] $area_pct {*}$spare_area_pct]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
