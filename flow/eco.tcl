# ------------------------------------------------------------------
# eco.tcl
# Post-route timing and electrical repair on sign-off's parasitics
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Routed block and sign-off's parasitics
# ------------------------------------------------------------------

set platform_lib $::env(PLATFORM_DIR)/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Hold is repaired at every corner, since the SRAMs' hold time is
# longest at the slow one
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

# The SPEF comes from extract.tcl, in a session of its own. Extraction
# here would rewrite every wire, drop the router's patches and join the
# off-track stubs at the SRAM pins into diagonals, on which the router
# stops with DRT-1010.
#
# The port budgets count from the mean clock arrival, so the wires are
# read before the SDC and again after it.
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

puts "Before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3

# ------------------------------------------------------------------
# Pins of every net before the repair
# ------------------------------------------------------------------

# A net is rerouted if a pin was added or removed, or if its cell was
# moved, turned or resized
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

set block [ord::get_db_block]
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

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Removing the fill leaves the estimator with stale nets (EST-0104).
# Placement estimates serve the nets that the repair makes, and every
# other net keeps its extracted wires.
estimate_parasitics -placement
read_corner_spefs

# The tree builder can place a leaf buffer far from its registers (820 um
# from four merge registers in run 12), and sign-off holds clock pins to
# 150 ps of slew at the typical corner. report_final.tcl lists the pins
# above it on the routed wires. Each net with such pins gets a buffer at
# their centre, which drives them.
set clock_pins [dict create]
set listed [open $::env(ECO_SPEF_DIR)/clock_slew.txt]
foreach line [split [read $listed] \n] {
  if {[llength $line] == 3} {
    dict lappend clock_pins [lindex $line 0] [lindex $line 1]
  }
}
close $listed

set index 0
dict for {net pins} $clock_pins {
  incr index
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [insert_buffer -net $net -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_16 \
                -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index]
  set buffer [sta::sta_to_db_inst $buffer]
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  [[$buffer findITerm X] getNet] setSigType CLOCK
  puts "Clock net $net: [llength $pins] pins above 150 ps, [$buffer getName] at their centre"
}
puts "Clock nets buffered: $index"

# The timer counts an antenna diode as a load of its net, and sign-off
# does not. In run 20 repair_design moved the eight gate loads of a net
# with one diode behind a new buffer, which cost the worst setup path
# 0.35 ns. A net that exceeds the fanout limit only by its diodes is
# kept from repair_design.
set fanout_limit 8
set diode_nets   {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set loads  0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    } else {
      incr loads
    }
  }
  if {$loads <= $fanout_limit && $loads + $diodes > $fanout_limit} {
    $net setDoNotTouch 1
    lappend diode_nets $net
  }
}
puts "Nets above the fanout limit only by their diodes, kept from repair_design: [llength $diode_nets]"

repair_design -slew_margin 5 -cap_margin 5 -verbose

foreach net $diode_nets {
  $net setDoNotTouch 0
}

# repair_design sizes repeaters on its own Steiner estimate, which put
# 112 fF on a net that extraction gives 231 fF, so it leaves the misses
# that only the extracted wires show. Each driver within 5% of a slew or
# load limit on those wires gets a strong buffer beside it.
proc pins_near_limit {check} {
  sta::redirect_string_begin
  report_check_types $check -max_count 10000 -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit value slack]
        && $slack < 0.05 * $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

set buffered {}
foreach pin [concat [pins_near_limit -max_slew] [pins_near_limit -max_capacitance]] {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports $pin]
  }
  set net [get_full_name [get_nets -of_objects $object]]
  if {$net ni $buffered} {
    lappend buffered $net
  }
}
set index 0
foreach net $buffered {
  incr index
  insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name eco_buffer_$index -net_name eco_net_$index
}
puts "Buffered on extracted wires: $buffered"

# Setup aims 0.20 ns above zero, for the sign-off goal of +0.15 ns
repair_timing -setup -setup_margin 0.20 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# ------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------

# Only new and resized cells may move. Every other cell keeps its
# place, so that its routes stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

set changed 0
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
  incr changed
}
puts "Nets to reroute: $changed"

# The router reads about 600 spacing violations back from its own
# unchanged routes and clears them by its sixth pass, so this takes
# about 15 minutes on two threads however few nets changed
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ------------------------------------------------------------------
# Antennas, fill and supplies
# ------------------------------------------------------------------

set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

puts "After the ECO, with estimated wires on the changed nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE_DB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
