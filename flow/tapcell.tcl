# =============================================================================
# tapcell.tcl  Row cuts, gap blockage and well taps
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage 2_1_floorplan.odb

set halo  $::env(MACRO_HALO)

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
        create_blockage -region [list $x0 [um [[$a getBBox] yMin]] $x1 [um [[$a getBBox] yMax]]] -soft
        incr gaps
    }
}
if {$gaps != 2} {
    error "tapcell: found $gaps gaps between the macros, not 2"
}

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

report_stage 2_2_tapcell
save_stage 2_2_tapcell.odb
