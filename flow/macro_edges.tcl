# =============================================================================
# macro_edges.tcl  Routing blockages in the free ring inside each macro edge
# =============================================================================

# The SRAM's own met4 shapes stop a short way inside its outline (0.62 um),
# and they merge into one shape far wider than 3 um, so that the wide-metal
# spacing of 0.4 um holds against them. The router's met4 wires reach a data
# pin from a point on the met4 half-pitch grid 0.115 um inside the edge, and
# from there it ran some of them along the edge inside the outline, 0.355 um
# from the macro's shapes (about 100 of run 19's 122 routing markers). A
# blockage fills that ring on each edge, with a notch around every pin on
# the layer, so that a wire inside the outline stays on its pin and leaves
# it straight across the edge. The blockage only takes room from the router;
# the layout's shapes are unchanged.

# Blockages on $layer_name along every edge of every macro, leaving
# $clearance um on both sides of each pin that touches the edge. Returns the
# number of blockages made.
proc macro_edge_blockages {layer_name clearance} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "macro_edges: no layer $layer_name"
    }
    set dbu   [$block getDbUnitsPerMicron]
    set gap   [expr {round($clearance * $dbu)}]
    set least [$layer getWidth]
    set made  0
    foreach inst [macros] {
        set master [$inst getMaster]

        # Depth of the free ring: the least distance of the master's own
        # shapes on the layer from its outline
        set w [$master getWidth]
        set h [$master getHeight]
        set depth {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne $layer} continue
            set d [expr {min([$box xMin], [$box yMin], $w - [$box xMax], $h - [$box yMax])}]
            if {$d > 0 && ($depth eq {} || $d < $depth)} { set depth $d }
        }
        if {$depth eq {}} {
            error "macro_edges: [$master getName] has no $layer_name blockage inside its outline"
        }

        # Pins on the layer by the edge that they touch, in die coordinates
        set bbox [$inst getBBox]
        set x0 [$bbox xMin]; set y0 [$bbox yMin]; set x1 [$bbox xMax]; set y1 [$bbox yMax]
        array unset notches
        foreach edge {west east south north} { set notches($edge) {} }
        foreach term [$inst getITerms] {
            foreach shape [$term getGeometries] {
                lassign $shape shape_layer box
                if {$shape_layer ne $layer} continue
                if {[$box xMin] == $x0} { lappend notches(west)  [list [$box yMin] [$box yMax]] }
                if {[$box xMax] == $x1} { lappend notches(east)  [list [$box yMin] [$box yMax]] }
                if {[$box yMin] == $y0} { lappend notches(south) [list [$box xMin] [$box xMax]] }
                if {[$box yMax] == $y1} { lappend notches(north) [list [$box xMin] [$box xMax]] }
            }
        }

        foreach edge {west east south north} {
            # Free spans along the edge, less each pin and its clearance
            set along [expr {$edge in {west east} ? [list $y0 $y1] : [list $x0 $x1]}]
            set spans [list $along]
            foreach pin [lsort -integer -index 0 $notches($edge)] {
                lassign $pin a b
                set a [expr {$a - $gap}]
                set b [expr {$b + $gap}]
                set next {}
                foreach span $spans {
                    lassign $span s e
                    if {$b <= $s || $a >= $e} { lappend next $span; continue }
                    if {$a > $s} { lappend next [list $s $a] }
                    if {$b < $e} { lappend next [list $b $e] }
                }
                set spans $next
            }
            foreach span $spans {
                lassign $span s e
                if {$e - $s < $least} continue
                switch $edge {
                    west  { set r [list $x0 $s [expr {$x0 + $depth}] $e] }
                    east  { set r [list [expr {$x1 - $depth}] $s $x1 $e] }
                    south { set r [list $s $y0 $e [expr {$y0 + $depth}]] }
                    north { set r [list $s [expr {$y1 - $depth}] $e $y1] }
                }
                odb::dbObstruction_create $block $layer {*}$r
                incr made
            }
        }
    }
    return $made
}

# The blockages serve the router only, and the final database and its DEF go
# without them. Returns the number removed.
proc remove_macro_edge_blockages {layer_name} {
    set boxes {}
    foreach inst [macros] { lappend boxes [$inst getBBox] }
    set removed 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        foreach macro $boxes {
            if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax] &&
                [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
                odb::dbObstruction_destroy $obstruction
                incr removed
                break
            }
        }
    }
    return $removed
}
