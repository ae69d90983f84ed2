# =============================================================================
# global_place.tcl  Timing-driven global placement
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage 2_4_scan.odb

lassign $::env(SIGNAL_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock met3-$top
set_global_routing_layer_adjustment $bottom-$top 0.2

# =============================================================================
# Read registers
# =============================================================================

# A macro's data outputs drive at most 27.56 fF, so the flops that take
# dout0 are fenced into a strip of the channel in front of the data pins.
# The placer keeps other cells out of each strip.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
set depth [expr {round($::env(READ_REGISTER_DEPTH) * $dbu)}]
foreach inst [macros] {
    set flops {}
    set y0 [[$inst getBBox] yMax]
    set y1 [[$inst getBBox] yMin]
    set x  0
    foreach term [$inst getITerms] {
        if {![string match dout0* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        set pin [$term getBBox]
        set y0 [expr {min($y0, [$pin yMin])}]
        set y1 [expr {max($y1, [$pin yMax])}]
        set x  [expr {([$pin xMin] + [$pin xMax]) / 2}]
        foreach load [[$term getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} { lappend flops [$load getInst] }
        }
    }
    if {![llength $flops]} continue
    set box [$inst getBBox]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
        set x0 [expr {[$box xMax] + $halo}]
        set x1 [expr {$x0 + $depth}]
    } else {
        set x1 [expr {[$box xMin] - $halo}]
        set x0 [expr {$x1 - $depth}]
    }
    set name read_[string map {/ _ \\ {} [ {} ] {} . _} [$inst getName]]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops { $group addInst $flop }
    puts [format "global_place: %d read flops of %s in %.1f x %.1f um" \
        [llength $flops] [$inst getName] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
}

# =============================================================================
# Placement
# =============================================================================

# conb_1 abutting some cells breaks the npc.2 rule, so it keeps a site free
# on each side through every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Routability mode inflates cells beside the macros until the band packs
# past its target, so congestion is left to the channel blockages. The
# target density is below the least feasible one on purpose, so the placer
# spreads the cells as evenly as the free area allows. Each timing-driven
# pass runs repair_design over the whole block, about 20 minutes here, so
# one pass is made, late enough to see the final wire lengths.
global_placement -timing_driven -timing_driven_net_reweight_overflow 30 \
    -density $::env(PLACE_DENSITY)

report_stage 3_1_global_place
save_stage 3_1_global_place.odb
