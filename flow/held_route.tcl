# ------------------------------------------------------------------
# held_route.tcl
# Routing of an ECO's changed nets, every other wire held
# ------------------------------------------------------------------

# The detailed router reruns its first passes over the whole block and
# reroutes neighbours of the nets it is given (597 nets for 82 changed
# ones in the pick-limit ECO of release 1.2, run 22). Here the patched
# layout is read from DEF (ECO_STEM_patched.def), each net
# that keeps its pins becomes a special net whose shapes are special
# wires, which the routers take as fixed, and only the changed nets are
# routed. def_splice.py then puts their wiring into the patched DEF.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(ECO_STEM)_patched.def

# The global router takes clock nets to their own layers only where
# the timer knows the clocks
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
set ::clock_tree_built 1
read_sdc $::env(SRP_ROOT)/constraints/flow.sdc

source $::env(SRP_ROOT)/flow/fastroute.tcl

# The routed nets may be kept at or below a top layer (ECO_TOP_LAYER),
# which both routers take from set_routing_layers. The detailed router
# otherwise climbs a layer above the global routes: in the
# alignment-loss ECO it took a store address net to Metal5, which no
# global route used, and joined its driver only there, so the macro's
# side of the net held a ratio of 195 on Metal4 alone.
# A round whose routes broke the antenna rule leaves its lowered top
# layer in ECO_STEM_lowered.txt for the rounds after it (see below).
set top_layer ""
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
  set top_layer $::env(ECO_TOP_LAYER)
}
set lowered_file $::env(RESULTS_DIR)/$::env(ECO_STEM)_lowered.txt
if {[file exists $lowered_file]} {
  set file [open $lowered_file]
  set top_layer [string trim [read $file]]
  close $file
}
if {$top_layer ne ""} {
  # a range needs two layers: clock nets take Metal3 and Metal4, or
  # Metal2 and Metal3 under a top of Metal3
  set clock_bottom [expr {$top_layer eq "Metal3" ? "Metal2" : "Metal3"}]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $clock_bottom-$top_layer
  puts "Round $::env(ECO_ROUND): routed nets kept at or below $top_layer"
}

set block [ord::get_db_block]

set file [open $::env(RESULTS_DIR)/$::env(ECO_STEM)_changed.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# Held nets that an earlier round's violations named are released:
# their wires are taken off and they are routed with the changed nets
set released [dict create]
set released_list $::env(RESULTS_DIR)/$::env(ECO_STEM)_released.txt
if {[file exists $released_list]} {
  set file [open $released_list]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set released $name 1
    }
  }
  close $file
}

# ------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------

# The wire path iterator gives segments and vias but not the patches
# (RECT in DEF) that the detailed router adds for minimum area and
# step; run 24 routed new wires next to them (14 Metal2 spacing
# violations in the sign-off). Every patch is taken from the DEF text,
# and a RECT that the pattern does not read stops the session (it did
# once, before the pattern took the TAPER of nets with a wider rule).
proc read_patches {def_file} {
  set patches [dict create]
  set file [open $def_file]
  set in_nets 0
  set net ""
  set count 0
  set rect_words 0
  set pattern {(?:NEW|ROUTED)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+|\s+MASK\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)}
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS\s} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set net $name
    }
    if {[string first RECT $line] < 0} {
      continue
    }
    incr rect_words [regexp -all {\mRECT\M} $line]
    foreach {all layer x y dx1 dy1 dx2 dy2} [regexp -all -inline $pattern $line] {
      dict lappend patches $net [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                     [expr {$x + $dx2}] [expr {$y + $dy2}]]
      incr count
    }
  }
  close $file
  if {!$in_nets} {
    error "no NETS section in $def_file"
  }
  if {$count != $rect_words} {
    error "$rect_words RECT patches in the NETS of $def_file, $count read"
  }
  return [list $count $patches]
}
lassign [read_patches $::env(RESULTS_DIR)/$::env(ECO_STEM)_patched.def] patch_count patches
puts "Round $::env(ECO_ROUND): $patch_count wire patches in the DEF"

# Each shape of the net's wire becomes a special box of the same size:
# segments on their layer, vias as the same via at the same origin,
# and the net's patches as boxes on their layer
proc hold_net {net} {
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  set count 0
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  if {[dict exists $::patches [$net getName]]} {
    foreach patch [dict get $::patches [$net getName]] {
      lassign $patch layer_name x1 y1 x2 y2
      set layer [[[ord::get_db] getTech] findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "patch of [$net getName] on unknown layer $layer_name"
      }
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      incr count
      incr ::held_patches
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set held_shapes 0
set held_patches 0
set to_route 0
set to_release 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    # a changed net that the DEF holds routed (a second pass) is routed
    # anew
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr to_route
    continue
  }
  if {[dict exists $released [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr to_release
    continue
  }
  incr held_shapes [hold_net $net]
  incr held
}
puts "Round $::env(ECO_ROUND): held nets: $held with $held_shapes shapes ($held_patches patches); changed nets: $to_route; released nets: $to_release"
if {$to_route != [dict size $changed]} {
  error "[dict size $changed] changed nets listed, $to_route found in the DEF"
}
if {$to_release != [dict size $released]} {
  error "[dict size $released] released nets listed, $to_release found in the DEF"
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Where a new pin can only be reached across a held wire, the router
# cannot clear the violation. Each held net that a violation names is
# listed for release, and the next round (a session of its own, from the
# same DEF) routes it with the changed nets. A second global route in
# one session lost the pins of released nets (DRT-0218).
set drc_report $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt

# Held nets that the report names, and the count of violations
proc report_nets {report} {
  set file [open $report]
  set violations 0
  set names [dict create]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # split by spaces: a list would drop the backslash of an escaped bracket
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $file
  set held {}
  foreach name [dict keys $names] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend held $name
    }
  }
  return [list $violations $held]
}

global_route -allow_congestion -verbose

# A metal-only ECO (ECO_DIODES 0) may add no diode. Its long nets are
# given jumpers to a higher layer on the global routes, before the
# detailed router takes them: after it, jumpers changed nothing. The
# margin (ECO_JUMPER_MARGIN, percent of the limit) leaves room for a
# macro's own wire, which check_antennas does not see: the SRAMs' LEFs
# give it as up to 82.4 of the limit of 200 (ANTENNAMAXAREACAR).
set metal_only [expr {[info exists ::env(ECO_DIODES)] && $::env(ECO_DIODES) == 0}]
set jumper_margin 0
if {[info exists ::env(ECO_JUMPER_MARGIN)] && $::env(ECO_JUMPER_MARGIN) ne ""} {
  set jumper_margin $::env(ECO_JUMPER_MARGIN)
}
if {$metal_only} {
  repair_antennas -jumper_only -ratio_margin $jumper_margin
}
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
lassign [report_nets $drc_report] violations held_named
puts "Routing round $::env(ECO_ROUND): $violations violations, [llength $held_named] held nets named"
if {$violations > 0 && [llength $held_named] > 0} {
  set file [open $released_list a]
  foreach name $held_named {
    puts $file $name
  }
  close $file
  puts "Round $::env(ECO_ROUND): [llength $held_named] held nets released for the next round"
  exit
}
if {$violations > 0} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  lassign [report_nets $drc_report] violations held_named
  if {$violations > 0} {
    error "$violations routing violations remain among the routed nets"
  }
}

# Diodes go beside the routed nets only, and no placed cell moves
proc repair_antennas_locked {} {
  set placed {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  repair_antennas
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
}

# The detailed router need not keep the global routes' jumpers: it
# can run a gate's side of a net along one layer and join the driver
# only on the layer above. A metal-only ECO whose routes break the rule
# is routed again in the next round with Metal3 as the top layer, so
# that every routed net is joined to its driver by Metal3; a second
# failure stops the ECO.
if {$metal_only} {
  set violations [check_antennas -verbose]
  if {$violations > 0 && ![file exists $lowered_file] && $top_layer ne "Metal3"} {
    set file [open $lowered_file w]
    puts $file Metal3
    close $file
    puts "Round $::env(ECO_ROUND): $violations antenna violations; the next round routes at or below Metal3"
    exit
  }
  if {$violations > 0} {
    error "$violations antenna violations on the routed nets at or below $top_layer, and no diode may be added"
  }
}

set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas_locked
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  lassign [report_nets $drc_report] violations names
  if {$violations > 0} {
    error "$violations routing violations after antenna repair"
  }
  incr round
}
if {[check_antennas]} {
  error "antenna violations remain on the routed nets after $round rounds"
}

set rerouted_file [open $::env(RESULTS_DIR)/$::env(ECO_STEM)_rerouted.txt w]
puts $rerouted_file [join [concat [dict keys $changed] [dict keys $released]] \n]
close $rerouted_file
puts "Nets routed: [expr {[dict size $changed] + [dict size $released]}], [dict size $changed] changed and [dict size $released] released"

write_def $::env(RESULTS_DIR)/$::env(ECO_STEM)_routed.def
