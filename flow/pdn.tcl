# =============================================================================
# pdn.tcl  Power grid of the block and the macros
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage 2_2_tapcell.odb

set block [ord::get_db_block]

# Supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# =============================================================================
# Rails and met4 stripes
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57

# =============================================================================
# met5 straps
# =============================================================================

# The turned macros' met4 supply bars run east to west along both long
# edges, and every macro of a row has them at the same heights. A full-width
# met5 strap is laid on each bar, and the ordinary straps fill the space
# between with room for the met5 spacing rule.
set width   1.60
set pitch   27.20
set spacing 1.60
set core    [$block getCoreArea]
set core_y0 [um [$core yMin]]
set margin  $::env(DIE_MARGIN_Y)

# Bars by net and height
set bars {}
foreach inst [macros] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        foreach shape [$term getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne "met4" || [$box dx] < [$box dy]} continue
            lappend bars [list [um [$box yMin]] [um [$box yMax]] [$net getName]]
        }
    }
}
set bars [lsort -unique -real -index 0 $bars]
if {[llength $bars] != 4 * 2} {
    error "pdn: found [llength $bars] distinct macro supply bar heights, not two pairs in each row"
}

if {$::env(STRAP_GRID) eq "pitch"} {
    # One pitch and phase from the die's south edge, so that the chip's
    # straps of that pitch continue across the block. STRAP_CENTRES gives the
    # centres in the first pitch, in pairs: one pair on each row's lower bars,
    # one on its upper bars and one in the strips beyond the macro rows. Both
    # rows stand on the phase, since their bars lie 32 pitches apart.
    set pitch $::env(STRAP_PITCH)
    foreach {net0 centre0 net1 centre1} $::env(STRAP_CENTRES) {
        add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch \
            -spacing [expr {$centre1 - $centre0 - $width}] -starts_with [expr {$net0 eq "VPWR" ? "POWER" : "GROUND"}] \
            -offset [expr {$centre0 - $core_y0}] -extend_to_boundary
    }

    # Every macro bar under a strap of its own net
    foreach bar $bars {
        lassign $bar low high net
        set centre [expr {($low + $high) / 2}]
        set found 0
        foreach {strap_net strap_centre} $::env(STRAP_CENTRES) {
            set offset [expr {fmod($centre - $strap_centre + 100 * $pitch, $pitch)}]
            if {$strap_net eq $net && min($offset, $pitch - $offset) <= 0.3} { set found 1 }
        }
        if {!$found} { error "pdn: no $net strap of the $pitch um grid lies on the bar at $centre um" }
    }
} else {
    # One strap on each bar, laid in pairs as the bars come
    set free [list [list [expr {$core_y0 + $margin}] [expr {[um [$core yMax]] - $margin}]]]
    foreach {lower upper} $bars {
        lassign $lower low0 high0 net0
        lassign $upper low1 high1 net1
        set centre0 [expr {($low0 + $high0) / 2}]
        set centre1 [expr {($low1 + $high1) / 2}]
        add_pdn_stripe -grid core -layer met5 -width $width -spacing [expr {$centre1 - $centre0 - $width}] \
            -starts_with [expr {$net0 eq "VPWR" ? "POWER" : "GROUND"}] -number_of_straps 1 \
            -pitch $pitch -offset [expr {$centre0 - $core_y0}] -extend_to_boundary
        set taken [list [expr {$centre0 - $width / 2 - $spacing}] [expr {$centre1 + $width / 2 + $spacing}]]
        set next {}
        foreach span $free {
            lassign $span a b
            lassign $taken c d
            if {$d <= $a || $c >= $b} { lappend next $span; continue }
            if {$c > $a} { lappend next [list $a $c] }
            if {$d < $b} { lappend next [list $d $b] }
        }
        set free $next
    }

    # Ordinary straps, in pairs, in each free span
    foreach span $free {
        lassign $span a b
        set count [expr {int(($b - $a) / $pitch)}]
        if {$count < 1} continue
        set start [expr {$a + ($b - $a - $count * $pitch) / 2 + $pitch / 4}]
        add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch -number_of_straps $count \
            -offset [expr {$start - $core_y0}] -extend_to_boundary
    }

    # A strap pair along the middle of each strip beyond the macro rows. Without
    # it the strips' met4 stripes end at the macros, and the grid's channel
    # repair laid short straps there that the abstract could give only as
    # partial pins.
    foreach centre [list [expr {$core_y0 + $margin / 2}] [expr {[um [$core yMax]] - $margin / 2}]] {
        add_pdn_stripe -grid core -layer met5 -width $width -spacing $spacing -starts_with POWER \
            -number_of_straps 1 -pitch $pitch -offset [expr {$centre - $width - $spacing / 2 - $core_y0}] \
            -extend_to_boundary
    }
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grid, vias from the straps down to the bars
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE \
    -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

report_stage 2_3_pdn
save_stage 2_3_pdn.odb
