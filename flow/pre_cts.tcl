# ------------------------------------------------------------------
# pre_cts.tcl
# Clock gates beside their sinks, clock wire model
# ------------------------------------------------------------------

source $::env(SRP_ROOT)/flow/clock_wires.tcl

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# The placer leaves a gate near its enable logic, up to 450 um from the
# registers it clocks, and the tree then spends levels of buffers on the
# distance below the gate. Each gate moves to the centre of its loads.
# Its clock then arrives later, which also gives its enable more time.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  incr moved
}
puts "Clock gates moved to their loads: $moved"

detailed_placement
check_placement
