# ------------------------------------------------------------------
# clock_fanout.tcl
# Split clock nets above the kit's fanout limit
# ------------------------------------------------------------------

# With 300 um between buffers the tree builder leaves no buffer at the
# branch points of a small subtree, so its root drove up to 32 leaf
# buffers, and a moved SRAM clock pin adds four loads to a leaf. Such a
# net gets a level of sg13g2_buf_16, each at the centre of at most
# eight loads that lie together, and again above if needed.
set fanout_limit 8
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

proc load_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted {}
  foreach item [lsort -integer -index $axis $keyed] {
    lappend sorted [lindex $item 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [load_groups [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set added 0
set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend pending $net
  }
}

while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit || [llength [$net getBTerms]] > 0} {
    continue
  }

  set index 0
  foreach group [load_groups $loads $fanout_limit] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name   "clkfanout_${index}_[$net getName]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
    incr added
  }

  # the net itself may now drive more new buffers than the limit
  lappend pending $net
}
puts "Clock fanout buffers added: $added"
