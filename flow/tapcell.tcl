# =============================================================================
# tapcell.tcl  Row cuts, well taps and channel blockages
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage 2_1_floorplan.odb

set halo $::env(MACRO_HALO)

# Rows shorter than one tap pitch beside a macro would get no tap, so they
# are removed with the halo.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

# Channel mouths
# The placer fills the channels between the macros, and global routing then
# overflows where they open onto the band. A partial blockage over each
# channel keeps room for the wires there.
if {$::env(CHANNEL_MAX_DENSITY) ne ""} {
    lassign [band] band_x0 band_y0 band_x1 band_y1
    set boxes {}
    foreach inst [macros] { lappend boxes [$inst getBBox] }
    foreach a $boxes {
        foreach b $boxes {
            set x0 [um [$a xMax]]
            set x1 [um [$b xMin]]
            if {$x1 <= $x0 || $x1 - $x0 > 2 * $::env(MACRO_CHANNEL)} continue
            if {[$a yMin] != [$b yMin]} continue
            create_blockage -region [list $x0 [um [$a yMin]] $x1 [um [$a yMax]]] \
                -max_density $::env(CHANNEL_MAX_DENSITY)
        }
    }
}

# Channel and gap tops
# Cells far up a channel or the gap reach the band only around the macros,
# which the placer does not see, and their wires overflowed over the macro
# rows. A soft blockage keeps the placer out of each channel beyond
# CHANNEL_OPEN from the band, and out of the gap beyond GAP_OPEN. Detailed
# placement may still use it, so the read registers and repair buffers can
# sit beside the macro pins.
if {$::env(CHANNEL_OPEN) ne ""} {
    lassign [band] band_x0 band_y0 band_x1 band_y1
    set core [[ord::get_db_block] getCoreArea]
    set boxes {}
    foreach inst [macros] { lappend boxes [$inst getBBox] }
    foreach a $boxes {
        foreach b $boxes {
            set x0 [um [$a xMax]]
            set x1 [um [$b xMin]]
            if {$x1 <= $x0 || $x1 - $x0 > 2 * $::env(MACRO_CHANNEL)} continue
            if {[$a yMin] != [$b yMin]} continue
            set open $::env(CHANNEL_OPEN)
            if {$x1 - $x0 > ($::env(MACRO_CHANNEL) + $::env(MACRO_GAP)) / 2} { set open $::env(GAP_OPEN) }
            if {[um [$a yMin]] > $band_y1 - 1.0} {
                set y0 [expr {$band_y1 + $open}]
                set y1 [um [$core yMax]]
            } else {
                set y0 [um [$core yMin]]
                set y1 [expr {$band_y0 - $open}]
            }
            create_blockage -region [list $x0 $y0 $x1 $y1] -soft
            puts [format "tapcell: soft blockage %.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
        }
    }
}

report_stage 2_2_tapcell
save_stage 2_2_tapcell.odb
