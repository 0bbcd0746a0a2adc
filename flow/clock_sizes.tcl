# ------------------------------------------------------------------
# clock_sizes.tcl
# Size clock buffers by their load
# ------------------------------------------------------------------

# The tree builder characterizes one buffer, sg13g2_buf_16, and uses it
# everywhere: on the trunk, at leaves that drive a few registers, and in
# its balancing chains, where each buffer drives only the next one. A
# sg13g2_buf_16 takes about four times the internal energy and input
# capacitance of a sg13g2_buf_4. Each clock buffer takes the smallest
# size whose output slew at the slow corner stays within 60 ps on its
# placed load, so strong cells stay where the wire and fanout need them.
#
# The load of each size at 60 ps comes from the slow Liberty with 50 ps
# at the input. The load of a buffer is its net's placed wire and the
# input pins below it, counted with the sizes already chosen, so buffers
# are sized from the leaves up. This runs after the chains are trimmed,
# since a trim moves the loads of the buffers it removes onto the buffer
# above them. The loads are summed here rather than read as slews after
# each swap, because a swap leaves the nets on its pins without their
# placed wire until the next estimate.
set clock_buffer_loads {
  sg13g2_buf_2  0.0130
  sg13g2_buf_4  0.0209
  sg13g2_buf_8  0.0502
  sg13g2_buf_16 1e9
}

set block [ord::get_db_block]

# Placed wire capacitance of a net, the largest over the corners, in pF
proc wire_capacitance {net_name} {
  sta::redirect_string_begin
  report_net -digits 5 $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no wire capacitance for $net_name"
  }
  set value [expr {$high ne "" ? $high : $low}]
  if {![string is double -strict $value]} {
    error "no wire capacitance for $net_name: '$value'"
  }
  return $value
}

set clock_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_buffer_loads $master] || [$inst isDoNotTouch]} {
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || $input eq "NULL"} {
    continue
  }
  if {[$output getSigType] ne "CLOCK" && [$input getSigType] ne "CLOCK"} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    set arrival 0.0
  }
  lappend clock_buffers [list $arrival [$inst getName] $master]
}

# Every wire is read before the first swap, since a swap clears the
# placed wire of the nets on the swapped cell's pins
set wires [dict create]
foreach item $clock_buffers {
  set net [get_full_name [get_nets -of_objects [get_pins [lindex $item 1]/X]]]
  dict set wires [lindex $item 1] [wire_capacitance $net]
}

set area_before 0.0
set area_after  0.0
set counts [dict create]
foreach item [lsort -real -decreasing -index 0 $clock_buffers] {
  lassign $item arrival name master
  set area_before [expr {$area_before + [get_property [lindex [get_lib_cells */$master] 0] area]}]
  set net  [get_nets -of_objects [get_pins $name/X]]
  set load [dict get $wires $name]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set pin_cap 0.0
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    foreach lib_pin [get_lib_pins -quiet */$ref/[get_property $pin lib_pin_name]] {
      set cap [get_property $lib_pin capacitance]
      if {![string is double -strict $cap]} {
        error "no capacitance for [get_full_name $pin]: '$cap'"
      }
      set pin_cap [expr {max($pin_cap, $cap)}]
    }
    set load [expr {$load + $pin_cap}]
  }
  dict for {size limit} $clock_buffer_loads {
    if {$load <= $limit} {
      break
    }
  }
  if {$size ne $master} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
  }
  set area_after [expr {$area_after + [get_property [lindex [get_lib_cells */$size] 0] area]}]
  dict incr counts $size
}

puts [format "Clock buffers sized by load: %d, %.0f um2 before, %.0f um2 after" \
        [llength $clock_buffers] $area_before $area_after]
dict for {size limit} $clock_buffer_loads {
  puts [format "  %-14s %5d" $size [expr {[dict exists $counts $size] ? [dict get $counts $size] : 0}]]
}
