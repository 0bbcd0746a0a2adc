# ------------------------------------------------------------------
# supply_shapes.tcl
# Supply grid rectangles and via cut counts
# ------------------------------------------------------------------

read_db $env(CURRENT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $env(CURRENT_SHAPES) w]

proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "Error: no net $name"
    exit 1
  }

  # Grid rectangles and vias
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        puts $out [join [list rect $name [[$sbox getTechLayer] getName] \
          [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]] \
          [$sbox getWireShapeType]] "\t"]
        continue
      }

      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      set cut  [[$via getBottomLayer] getUpperLayer]
      set cuts 0
      set xs {}
      set ys {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        set x0 [expr {$x + [$box xMin]}]
        set y0 [expr {$y + [$box yMin]}]
        set x1 [expr {$x + [$box xMax]}]
        set y1 [expr {$y + [$box yMax]}]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
        if {[$layer getType] eq "CUT"} {
          set cut $layer
          incr cuts
        } else {

          # Written as a rectangle too, because the solver puts nodes on
          # the metal pads of a via stack
          puts $out [join [list rect $name [$layer getName] [um $x0] [um $y0] [um $x1] [um $y1] VIA] "\t"]
        }
      }

      # A via without boxes keeps zero cuts, and the check fails on it
      if {$xs eq ""} {
        set xs [list $x $x]
        set ys [list $y $y]
      }
      puts $out [join [list via $name [$cut getName] $cuts \
        [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] \
        [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::max {*}$ys]]] "\t"]
    }
  }

  # Instance pins, on which the solver puts nodes as on the grid
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set kind [expr {[$master isBlock] ? "MACRO" : "CELL"}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $out [join [list rect $name [$layer getName] \
        [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] $kind] "\t"]
    }
  }

  # Sign-off turns the pins into plain wires before it solves
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out [join [list rect $name [[$box getTechLayer] getName] \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] PIN] "\t"]
      }
    }
  }
}

close $out
puts "supply shapes written to $env(CURRENT_SHAPES)"
