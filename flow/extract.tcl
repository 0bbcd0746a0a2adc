# ------------------------------------------------------------------
# extract.tcl
# Sign-off's extraction and one scaled SPEF per corner
# ------------------------------------------------------------------

read_db $::env(EXTRACT_DB)

# The platform's estimate leaves 2 ohm a cut in the database. Sign-off
# extracts with the technology LEF's figures, set here in ohm.
foreach {layer resistance} {
  Cont    22.0
  Via1    20.0
  Via2    20.0
  Via3    20.0
  Via4    20.0
  TopVia1 4.0
  TopVia2 2.2
} {
  [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

set spef_dir $::env(SPEF_DIR)
file mkdir $spef_dir
write_spef $spef_dir/srp.spef

# ------------------------------------------------------------------
# Corner copies
# ------------------------------------------------------------------

# Sign-off extracts once and scales every capacitance by the unit line
# of a copy, 1.12 at the slow corner and 0.88 at the fast one
set channel [open $spef_dir/srp.spef r]
set text [read $channel]
close $channel

foreach {corner scale} {
  slow 1.12
  typ  1
  fast 0.88
} {
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "$spef_dir/srp.spef: no line *C_UNIT 1 PF to scale"
  }
  set channel [open $spef_dir/srp_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
