# ------------------------------------------------------------------
# fastroute.tcl
# Global routing layers and capacity adjustments
# ------------------------------------------------------------------

# Metal2 is crowded by pin access, so it is derated most
set_global_routing_layer_adjustment Metal2          0.65
set_global_routing_layer_adjustment Metal3          0.50
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# TopMetal2 belongs to the chip's power. Clock nets stay on Metal4 and
# Metal5, whose resistance is a quarter of the lower layers'.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
