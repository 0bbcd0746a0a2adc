# ------------------------------------------------------------------
# scan_chains.tcl
# Trace the scan chains of a netlist
# ------------------------------------------------------------------

set input    $::env(SCAN_INPUT)
set chains   $::env(SCAN_CHAINS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

if {![file exists $input]} {
  puts "FAIL scan chains: no input $input"
  exit 1
}

# Spare cells that a metal-only ECO connected, one a line
set spares_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file exists $::env(SPARES_USED)]} {
    puts "FAIL scan chains: no spare list $::env(SPARES_USED)"
    exit 1
  }
  set file [open $::env(SPARES_USED)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend spares_used [string trim $line]
    }
  }
  close $file
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_verilog $input
link_design srp

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

# Buffers and inverters, hold-repair delay cells among them, may sit
# anywhere in a chain
proc pass_through {master_name} {
  if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master_name]} {
    return 0
  }
  if {[regexp {^sg13g2_inv_} $master_name]} {
    return 1
  }
  return -1
}

# Scan data pins and output ports that a net reaches, each with the
# parity of the inverters on the way
proc scan_loads {net parity} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [is_scan_flop $inst]} {
      lappend found [list flop $inst $parity]
      continue
    }
    set invert [pass_through [[$inst getMaster] getName]]
    if {$invert >= 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_loads [$output getNet] [expr {$parity ^ $invert}]]
        }
      }
    }
  }
  return $found
}

# An output port other than scan_out, such as ring_out, is no link
proc next_link {net parity} {
  set links {}
  foreach link [scan_loads $net $parity] {
    if {[lindex $link 0] eq "flop" || [string match scan_out* [lindex $link 1]]} {
      lappend links $link
    }
  }
  return $links
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

set failures 0
set on_chain [dict create]
set report   [open $chains w]

for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} {
    puts "FAIL chain $k: no port scan_in\[$k\]"
    incr failures
    continue
  }

  set links  [next_link [$port getNet] 0]
  set length 0
  set first  ""
  set last   ""
  set result ""

  while {$result eq ""} {
    set from [expr {$last eq {} ? "scan_in\[$k\]" : $last}]
    if {[llength $links] == 0} {
      set result "nothing scans after $from"
      break
    }
    if {[llength $links] > 1} {
      set names {}
      foreach link $links {
        lappend names [expr {[lindex $link 0] eq "flop" ? [[lindex $link 1] getName] : [lindex $link 1]}]
      }
      set result "[llength $links] scan loads after $from ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign [lindex $links 0] kind object parity
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$k\]"} {
        set result "ends on $object"
      } else {
        set result ok
      }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      set result "reaches $name twice"
      break
    }
    dict set on_chain $name $k
    incr length
    if {$first eq ""} {
      set first $name
    }
    set last $name

    # The chain goes on from Q, or from Q_N with one more inversion
    set links {}
    foreach output {Q Q_N} {
      set iterm [$object findITerm $output]
      if {$iterm ne "NULL"} {
        lappend links {*}[next_link [$iterm getNet] [expr {$parity ^ ($output eq "Q_N")}]]
      }
    }
  }

  if {$result eq "ok" && $length > 0} {
    puts [format "chain %d: %d flops, inverted %d, %s to %s" $k $length $parity $first $last]
    puts $report "$k $length $parity"
  } else {
    puts "FAIL chain $k: $result"
    incr failures
  }
}
close $report

# ------------------------------------------------------------------
# Scan flops off the chains
# ------------------------------------------------------------------

# A spare flop has its scan enable on a tie cell and stays off the
# chains (specification, section 6.4); it is counted apart. A spare
# flop that the ECO used must be on a chain, with its scan enable free.
proc scan_enable_tied {inst} {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
set tied_off   0
set missing    {}
set used_flops {}
set used_tied  {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set used [expr {[$inst getName] in $spares_used}]
  if {$used} {
    lappend used_flops [$inst getName]
  }
  if {[scan_enable_tied $inst]} {
    if {!$used} {
      incr tied_off
      continue
    }
    lappend used_tied [$inst getName]
  }
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
puts "scan flops: $scan_flops, on chains: [dict size $on_chain], spare flops with scan enable tied: $tied_off"
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  puts "scan flops from used spares: [llength $used_flops][expr {[llength $used_flops] ? " ([join $used_flops {, }])" : ""}]"
}
if {[llength $used_tied] > 0} {
  puts "FAIL scan chains: used spare flops with scan enable on a tie net ([join $used_tied {, }])"
  incr failures
}
if {[llength $missing] > 0} {
  puts "FAIL scan chains: [llength $missing] scan flops on no chain ([join [lrange $missing 0 3] {, }])"
  incr failures
}

if {$failures > 0} {
  exit 1
}
puts "PASS scan chains: 8 chains, [dict size $on_chain] flops"
