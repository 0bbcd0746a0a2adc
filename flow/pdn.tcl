# ------------------------------------------------------------------
# pdn.tcl
# Supply grid over cells and SRAMs
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

# The SRAM array supply VDDARRAY! has no switch of its own here and
# joins VDD with the periphery supply VDD!.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------

# Metal1 rails and Metal5 straps run east-west, TopMetal1 stripes
# north-south to the taps. Nothing is drawn on TopMetal2.
#
# A 1.2 um Metal5 strap lies midway in every gap between two rails, VSS
# and VDD in turn, and carries most of the east-west current that the
# rails would otherwise take between stripes. A strap on a rail of its
# own net gets no via stack from pdngen, and one over 2.68 um covers the
# stacks of the rails beside it. Both leave whole rails without vias
# (PDN-0179). Wider straps at a longer pitch overflowed global routing
# on Metal5.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.2  -spacing 2.58  -pitch 7.56  -offset 1.89 \
  -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0  -spacing 31.8  -pitch 75.6  -offset 30.0 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The macros' supply pins stand upright on Metal4, with VDD! only in
# the bottom 38.8 to 47 um (the top in MX). Straps are centred 8 um (VSS)
# and 33 um (VDD) above the lower edge and every 50 um, so a VDD strap
# lies inside that band in both masters and orientations. They are 8 um
# wide for the east-west current beside the taps.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}

define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer Metal5 -width 8.0 -spacing 17.0 -pitch 50.0 -offset 8.0 \
  -starts_with GROUND

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
