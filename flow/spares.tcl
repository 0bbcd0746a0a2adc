# ------------------------------------------------------------------
# spares.tcl
# Spare cell groups on a grid over the rows
# ------------------------------------------------------------------

# A later fix on this base is made in metal only, from spare cells that
# stand beside the logic of every unit. Each group holds the gates that
# the pick-limit ECO of release 1.2 used, a buffer and a scan flop, about
# 200 um2, and 40 groups make about 1% of the standard-cell area. The
# groups are spread by farthest point: each goes to the free row spot
# that lies farthest from the groups placed so far, so no part of the
# rows is left far from one, whatever the macros cut out.
set spare_cells {
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nand2_2 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  nor2_1  sg13g2_nor2_1
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_1
  o21ai_0 sg13g2_o21ai_1
  o21ai_1 sg13g2_o21ai_1
  a21oi_0 sg13g2_a21oi_1
  mux2_0  sg13g2_mux2_1
  buf_0   sg13g2_buf_4
  flop_0  sg13g2_sdfrbpq_1
}
set spare_groups 40
set tie_fanout   8
set step_um      25

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tie_master [$db findMaster sg13g2_tielo]

# ------------------------------------------------------------------
# Group width
# ------------------------------------------------------------------

set rows       [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set group_width  0
set group_inputs 0
foreach {label master_name} $spare_cells {
  set master [$db findMaster $master_name]
  incr group_width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr group_inputs
    }
  }
}
incr group_width [expr {(($group_inputs + $tie_fanout - 1) / $tie_fanout) * [$tie_master getWidth]}]

# ------------------------------------------------------------------
# Candidate spots
# ------------------------------------------------------------------

# Rows are cut around the macro keep-outs (rows.tcl), so every row
# segment is standard-cell area. A spot is a site-aligned start on
# every fourth row, step_um apart, where the whole group fits clear of
# the placement blockages of the clock trunk and the channel mouths
# (macros.tcl).
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spots {}
set row_index 0
foreach row $rows {
  if {[incr row_index] % 4 != 0} {
    continue
  }
  set box [$row getBBox]
  set step [expr {int($step_um * $dbu / $site_width) * $site_width}]
  for {set x [$box xMin]} {$x + $group_width <= [$box xMax]} {incr x $step} {
    set clear 1
    foreach blockage $blockages {
      lassign $blockage bx0 by0 bx1 by1
      if {$x < $bx1 && $x + $group_width > $bx0 && [$box yMin] < $by1 && [$box yMax] > $by0} {
        set clear 0
      }
    }
    if {$clear} {
      lappend spots [list $x [$box yMin] $row]
    }
  }
}

# Nearest distance of each spot to a placed group, east-west plus
# north-south, starting from the spot nearest the core's centre
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest {}
foreach spot $spots {
  lassign $spot x y
  lappend nearest [expr {-abs($x - $centre_x) - abs($y - $centre_y)}]
}

set placed_groups 0
set spare_area    0.0
set ::spare_insts {}

while {$placed_groups < $spare_groups} {
  set best  -1
  set reach -1e18
  set index 0
  foreach distance $nearest {
    if {$distance > $reach} {
      set reach $distance
      set best  $index
    }
    incr index
  }
  lassign [lindex $spots $best] sx ry row
  set new_nearest {}
  foreach spot $spots distance $nearest {
    lassign $spot x y
    set to_group [expr {abs($x - $sx) + abs($y - $ry)}]
    if {$placed_groups == 0 || $to_group < $distance} {
      set distance $to_group
    }
    lappend new_nearest $distance
  }
  set nearest $new_nearest

  # cells side by side along the row, tie cells first
  set group  "spare_${placed_groups}"
  set orient [$row getOrient]
  set cursor $sx
  set inputs {}
  set cells  {}
  foreach {label master_name} $spare_cells {
    set master [$db findMaster $master_name]
    lappend cells [odb::dbInst_create $block $master "${group}_$label"]
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs $iterm
      }
    }
  }

  # every input low, the flop held in reset, outputs open
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master "${group}_tie_$tie_index"]
    set net [odb::dbNet_create $block "${group}_low_$tie_index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    set cells [linsert $cells $tie_index $tie]
    incr tie_index
  }

  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $cursor $ry
    $inst setPlacementStatus FIRM
    lappend ::spare_insts $inst
    incr cursor [[$inst getMaster] getWidth]
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
  incr placed_groups
}

# supplies first, since global_connect skips a cell marked do not touch
global_connect
foreach inst $::spare_insts {
  $inst setDoNotTouch 1
}

puts [format "Spare groups placed: %d, %d cells, %.1f um2, last one %.0f um from the others" \
        $placed_groups [llength $::spare_insts] $spare_area [expr {$reach / double($dbu)}]]
