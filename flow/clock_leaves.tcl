# ------------------------------------------------------------------
# clock_leaves.tcl
# Clock leaf buffers beside their registers
# ------------------------------------------------------------------

# The tree builder places a leaf buffer on its tree's grid, and in run 12
# one leaf of the merge tree stood 820 um from its four registers, whose
# clock pins then saw 232 ps of slew at the typical corner (limit
# 150 ps). A leaf buffer that drives only standard cells moves to the
# centre of its loads when it stands farther than this from it. Buffers
# that drive other buffers or an SRAM clock pin, and the delay chains,
# keep their places.
set leaf_distance_um 100

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set moved 0

foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match delaybuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]] > 0} {
    continue
  }
  set loads {}
  set skip 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} {
      set skip 1
    }
    lappend loads $iterm
  }
  if {$skip || [llength $loads] == 0} {
    continue
  }

  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
  if {$distance > $leaf_distance_um} {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    incr moved
    puts [format "Clock leaf %-48s moved %.0f um to its %d loads" [$inst getName] $distance [llength $loads]]
  }
}
puts "Clock leaf buffers moved: $moved"
