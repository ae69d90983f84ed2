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
# past its target, so congestion is left to the floorplan. Each
# timing-driven pass runs repair_design over the whole block, so one pass is
# made, late enough to see the final wire lengths.
global_placement -timing_driven -timing_driven_net_reweight_overflow 30 \
    -density $::env(PLACE_DENSITY)

# =============================================================================
# Read registers
# =============================================================================

# A macro's data outputs drive at most 27.56 fF, so each flop that takes a
# dout0 pin is moved beside that pin, outside the halo, once the rest is
# placed, together with any buffer that timing-driven repair put between
# them. Detailed placement legalizes them there. Fences around these flops
# made the placer diverge, so they are placed after it instead.
set block [ord::get_db_block]
set halo  [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set site  460
set moved 0
foreach inst [macros] {
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
        if {![string match dout0* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue

        # The chain from the pin to its flop
        set net   [$term getNet]
        set chain {}
        set end   {}
        while {$net ne "NULL"} {
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { lappend loads $load }
            }
            if {[llength $loads] != 1} break
            set cell [[lindex $loads 0] getInst]
            lappend chain $cell
            if {![regexp {__(buf|clkbuf|dlygate)} [[$cell getMaster] getName]]} {
                set end [lindex $loads 0]
                break
            }
            set net [[$cell findITerm X] getNet]
        }
        if {$end eq {} || [[$end getMTerm] getName] ne "D"} continue

        set pin    [$term getBBox]
        set east   [expr {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax]}]
        set offset $halo
        foreach cell $chain {
            set width  [[$cell getMaster] getWidth]
            set height [[$cell getMaster] getHeight]
            set x [expr {$east ? [$box xMax] + $offset : [$box xMin] - $offset - $width}]
            set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set offset [expr {$offset + $width + $site}]
        }
        incr moved
    }
}
puts "global_place: $moved read flops moved beside their data pins"

# =============================================================================
# Macro ties
# =============================================================================

# The unused port-1 inputs face the strips beyond the macro rows, the die
# margins and the gap. Each of their tie cells is moved onto its pin, and
# detailed placement takes it to the nearest free site, so that the tie net
# stays short and its antenna diode finds a row beside it.
set ties 0
foreach inst [macros] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isInputSignal]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            if {[[$cell getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
            set pin [$term getBBox]
            set x [expr {([$pin xMin] + [$pin xMax] - [[$cell getMaster] getWidth]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax] - [[$cell getMaster] getHeight]) / 2}]
            $cell setLocation [expr {$x - $x % $site}] $y
            $cell setPlacementStatus PLACED
            incr ties
        }
    }
}
puts "global_place: $ties macro ties moved onto their pins"

report_stage 3_1_global_place
save_stage 3_1_global_place.odb
