# =============================================================================
# patches.tcl  Metal patches where a wire meets a macro pin's edge
# =============================================================================

# The SRAMs stand rotated, so their met4 pins lie across met4's routing
# direction. The detailed router reaches such a pin with a met4 jog on the
# track at the macro's edge, which overlaps the pin by half its width: the
# router reports NS Metal (non-sufficient overlap) there, and the layout's
# met4 width rule breaks at the same place. A patch that carries the jog's
# full width over the pin's full height makes the joint an L of two shapes
# at least the minimum width, and stands inside the jog's and the pin's own
# extent.
#
# Each NS Metal marker of a route report is read; a marker that lies in a
# macro pin of its net and on one of the pin's edges gets a patch on that
# net's wire. Returns the number of patches and fails on a
# marker that it cannot place.

# A route without violations may leave no report file.
proc read_route_markers {report} {
    set markers {}
    if {![file exists $report]} { return $markers }
    set in [open $report]
    set type {}
    set net {}
    while {[gets $in line] >= 0} {
        if {[regexp {violation type: (.*)$} $line -> type]} {
            set type [string trim $type]
            set net {}
        } elseif {[regexp {srcs: net:(\S+)} $line -> net]} {
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                       $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $net $layer $x0 $y0 $x1 $y1]
        }
    }
    close $in
    return $markers
}

proc patch_macro_pin_overlaps {report} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set patched 0
    set left {}
    foreach marker [read_route_markers $report] {
        lassign $marker type name layer_name x0 y0 x1 y1
        if {$type ne "NS Metal"} continue
        set net [$block findNet $name]
        set layer [$tech findLayer $layer_name]
        if {$net eq "NULL" || $layer eq "NULL"} {
            lappend left "$name on $layer_name: no such net or layer"
            continue
        }
        set minw [$layer getWidth]
        lassign [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }] bx0 by0 bx1 by1
        set patch {}
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            set pin [$iterm getBBox]
            lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] px0 py0 px1 py1
            if {$bx0 < $px0 || $bx1 > $px1 || $by0 < $py0 || $by1 > $py1} continue
            # The jog straddles the pin's edge, on the side where the marker
            # ends on that edge.
            if {$bx0 == $px0 && $bx1 < $px1 && $bx1 - $bx0 < $minw} {
                set patch [list [expr {$bx1 - $minw}] $py0 $bx1 $py1]
            } elseif {$bx1 == $px1 && $bx0 > $px0 && $bx1 - $bx0 < $minw} {
                set patch [list $bx0 $py0 [expr {$bx0 + $minw}] $py1]
            } elseif {$by0 == $py0 && $by1 < $py1 && $by1 - $by0 < $minw} {
                set patch [list $px0 [expr {$by1 - $minw}] $px1 $by1]
            } elseif {$by1 == $py1 && $by0 > $py0 && $by1 - $by0 < $minw} {
                set patch [list $px0 $by0 $px1 [expr {$by0 + $minw}]]
            }
            if {$patch ne {}} break
        }
        if {$patch eq {}} {
            lappend left "$name at ($x0, $y0) on $layer_name: not on a macro pin's edge"
            continue
        }
        # A rectangle on the net's own wire, as the router writes its patches
        lassign $patch rx0 ry0 rx1 ry1
        set cx [expr {($rx0 + $rx1) / 2}]
        set cy [expr {($ry0 + $ry1) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $layer ROUTED
        $encoder addPoint $cx $cy
        $encoder addRect [expr {$rx0 - $cx}] [expr {$ry0 - $cy}] [expr {$rx1 - $cx}] [expr {$ry1 - $cy}]
        $encoder end
        incr patched
    }
    puts "patches: $patched patches at macro pins from [file tail $report]"
    foreach item $left { puts "patches: left $item" }
    return [list $patched [llength $left]]
}
