# ------------------------------------------------------------------
# align_finish.tcl
# Database of the alignment-loss ECO from the spliced DEF
# ------------------------------------------------------------------

# The patched layout with the wiring of its changed nets (def_splice.py)
# is read into a new database, joined to the supplies and written as
# 6_1_fill.odb of the variant, from which the platform's last steps
# build 6_final and the GDS. The fill of release 1.3 stays in place.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_align_spliced.def

source $::env(SRP_ROOT)/flow/fastroute.tcl

set block [ord::get_db_block]

# A database read from DEF has no global connection rules: these are
# the rules of pdn.tcl, which the base flow's database holds
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement

# Every supply pin of every cell and macro is on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 5} {
        puts "supply pin without a net: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}

set violations [check_antennas]
if {$violations > 0} {
  error "$violations nets break the antenna rules"
}

# No cell may be added, and def_splice.py lists any that the routing
# session added
set file [open $::env(RESULTS_DIR)/6_0_align_added.txt]
set added [string trim [read $file]]
close $file
if {$added ne ""} {
  error "the routing added cells: $added"
}

# DEF keeps no do-not-touch mark: the spares and their tie nets get
# theirs again, as flow/spares.tcl set them
set marked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
    if {[string match spare_*_tie_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}
puts "Spare cells marked do-not-touch: $marked"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE_DB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
