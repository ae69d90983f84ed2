# =============================================================================
# tapcell.tcl  Row cuts, gap blockage and well taps
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage 2_1_floorplan.odb

set halo  $::env(MACRO_HALO)
set die   [[ord::get_db_block] getDieArea]

# Rows shorter than one tap pitch beside a macro would get no tap, so they
# are removed with the halo.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# =============================================================================
# Gap
# =============================================================================

# Cells in the gap between lines 1 and 2 could reach the rest only through
# its mouth or across the macros, so a soft blockage keeps the placer out of
# it. Legalization may still put the ring pins' buffers there.
set gaps 0
foreach a [macros] {
    foreach b [macros] {
        set x0 [um [[$a getBBox] xMax]]
        set x1 [um [[$b getBBox] xMin]]
        if {[[$a getBBox] yMin] != [[$b getBBox] yMin] || $x1 <= $x0} continue
        if {$x1 - $x0 > ($::env(MACRO_CHANNEL) + $::env(MACRO_GAP)) / 2} continue
        # The gap's blockage reaches the die edge beyond its macro row
        set y0 [um [[$a getBBox] yMin]]
        set y1 [um [[$a getBBox] yMax]]
        if {$y0 - [um [$die yMin]] < [um [$die yMax]] - $y1} { set y0 [um [$die yMin]] } else { set y1 [um [$die yMax]] }
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
        incr gaps
    }
}
if {$gaps != 2} {
    error "tapcell: found $gaps gaps between the macros, not 2"
}

# =============================================================================
# Strips beyond the macro rows
# =============================================================================

# The rows between each macro row and the die edge take the ties of the
# unused port-1 inputs and their antenna diodes, which are put there after
# global placement. A soft blockage keeps logic out, because a cell there
# could reach the rest only around the macros.
set strips 0
foreach inst [macros] {
    set box [$inst getBBox]
    set x0  [expr {[um [$box xMin]] - $halo}]
    set x1  [expr {[um [$box xMax]] + $halo}]
    if {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax]} {
        create_blockage -region [list $x0 [um [$die yMin]] $x1 [um [$box yMin]]] -soft
    } else {
        create_blockage -region [list $x0 [um [$box yMax]] $x1 [um [$die yMax]]] -soft
    }
    incr strips
}
puts "tapcell: $strips strips beyond the macro rows blocked for the placer"

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

report_stage 2_2_tapcell
save_stage 2_2_tapcell.odb
