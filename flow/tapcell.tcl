# =============================================================================
# tapcell.tcl  Row cuts, gap rows and well taps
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
# its mouth or across the macros, so the gap keeps no rows. It carries the
# ring pins' wires and the port-1 ties. A blockage would serve the placer
# too, but the placer then counts it against the centre fence as well.
set block [ord::get_db_block]
set gaps {}
foreach a [macros] {
    foreach b [macros] {
        set x0 [[$a getBBox] xMax]
        set x1 [[$b getBBox] xMin]
        if {[[$a getBBox] yMin] != [[$b getBBox] yMin] || $x1 <= $x0} continue
        if {[um [expr {$x1 - $x0}]] > ($::env(MACRO_CHANNEL) + $::env(MACRO_GAP)) / 2} continue
        lappend gaps [list $x0 [[$a getBBox] yMin] $x1 [[$a getBBox] yMax]]
    }
}
if {[llength $gaps] != 2} {
    error "tapcell: found [llength $gaps] gaps between the macros, not 2"
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach gap $gaps {
        lassign $gap x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "tapcell: $removed rows removed from the gaps"

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

report_stage 2_2_tapcell
save_stage 2_2_tapcell.odb
