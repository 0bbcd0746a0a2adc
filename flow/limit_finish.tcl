# ------------------------------------------------------------------
# limit_finish.tcl
# Database of the pick-limit ECO from the spliced DEF
# ------------------------------------------------------------------

# The patched layout with the wiring of its changed nets (def_splice.py)
# is read into a new database, filled and joined to the supplies, and
# written as 6_1_fill.odb of the variant, from which the platform's
# last steps build 6_final and the GDS.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_limit_spliced.def

source $::env(SRP_ROOT)/flow/fastroute.tcl

set block [ord::get_db_block]

# A database read from DEF has no global connection rules: these are
# the rules of pdn.tcl, which the base flow's database holds
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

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

set added_file [open $::env(RESULTS_DIR)/added_cells.txt w]
set added 0
foreach list {6_0_limit_added.txt 6_0_limit_diodes.txt} {
  set file [open $::env(RESULTS_DIR)/$list]
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      error "added cell $name is not in the database"
    }
    puts $added_file $name
    incr added
  }
  close $file
}
close $added_file
puts "Cells added in all: $added"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE_DB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
