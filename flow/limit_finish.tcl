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

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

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
