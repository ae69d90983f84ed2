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

# Fences
# The line selects, the scheduler and the ring node take words from all
# four lines. The placer sees the straight line across the macros and put
# them up the channels, where their wires could reach the other lines only
# across the macros. A fence holds them at the centre of the band, below
# the gap, for global placement only. The residual stage, which takes every
# lane's result, spread into the far ends of all four channels in the same
# way, and a second fence holds it at the east end of the band. A fence's
# width takes its cells' area at 5 points below the placement density, over
# the band's height, since the placer wants a region filled below its
# target. The fences are removed afterwards, so that legalization and
# repair buffers are not bound by them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [band] band_x0 band_y0 band_x1 band_y1
set fence_y0 [expr {$band_y0 + $::env(MACRO_HALO)}]
set fence_y1 [expr {$band_y1 - $::env(MACRO_HALO)}]

proc fence {name modules anchor} {
    global block dbu fence_y0 fence_y1
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        foreach module $modules {
            if {[string match $module/* [$inst getName]]} {
                lappend members $inst
                set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
                break
            }
        }
    }
    if {[llength $members] == 0} {
        error "global_place: no cells of $modules for the $name fence"
    }
    set width [expr {$area / ($::env(PLACE_DENSITY) - 0.05) / ($fence_y1 - $fence_y0)}]
    lassign $anchor side x
    switch $side {
        centre { set x0 [expr {$x - $width / 2}]; set x1 [expr {$x + $width / 2}] }
        east   { set x0 [expr {$x - $width}];     set x1 $x }
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "global_place: %s fence %.1f to %.1f um, %d cells of %.0f um2" \
        $name $x0 $x1 [llength $members] $area]
    return [list $region $group $members]
}

set gap_x {}
foreach a [macros] {
    foreach b [macros] {
        set x0 [um [[$a getBBox] xMax]]
        set x1 [um [[$b getBBox] xMin]]
        if {[[$a getBBox] yMin] == [[$b getBBox] yMin] && $x1 > $x0 && $x1 - $x0 < $::env(MACRO_CHANNEL) / 2} {
            set gap_x [expr {($x0 + $x1) / 2}]
        }
    }
}
if {$gap_x eq {}} {
    error "global_place: no gap between the macros for the centre fence"
}
set fences [list [fence centre_fence $::env(FENCE_CENTRE) [list centre $gap_x]] \
                 [fence east_fence $::env(FENCE_EAST) [list east $band_x1]]]

# Routability mode inflates cells beside the macros until the band packs
# past its target, so congestion is left to the floorplan and the fence. Each
# timing-driven pass runs repair_design over the whole block, so one pass is
# made, late enough to see the final wire lengths.
global_placement -timing_driven -timing_driven_net_reweight_overflow 30 \
    -density $::env(PLACE_DENSITY)

foreach fence $fences {
    lassign $fence region group members
    foreach inst $members { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# =============================================================================
# Read registers
# =============================================================================

# A macro's data outputs drive at most 27.56 fF, so each flop that takes a
# dout0 pin is moved beside that pin, outside the halo, once the rest is
# placed, together with any buffer that timing-driven repair put between
# them. Detailed placement legalizes them there. Fences around these flops
# made the placer diverge, so they are placed after it instead.
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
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

report_stage 3_1_global_place
save_stage 3_1_global_place.odb
