# =============================================================================
# global_place.tcl  Timing-driven global placement
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage 2_4_scan.odb

lassign $::env(SIGNAL_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock met3-$top
set_global_routing_layer_adjustment $bottom-$top 0.2

# =============================================================================
# Placement
# =============================================================================

# conb_1 abutting some cells breaks the npc.2 rule, so it keeps a site free
# on each side through every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Routability mode inflates cells beside the macros until the band packs
# past its target, so congestion is left to the channel blockages. Each
# timing-driven pass runs repair_design over the whole block, so one pass is
# made, late enough to see the final wire lengths.
global_placement -timing_driven -timing_driven_net_reweight_overflow 30 \
    -density $::env(PLACE_DENSITY)

report_stage 3_1_global_place
save_stage 3_1_global_place.odb
