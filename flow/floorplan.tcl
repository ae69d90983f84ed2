# =============================================================================
# floorplan.tcl  Outline, macro rows, pins and ties
# =============================================================================

source [file dirname [info script]]/common.tcl

read_corners
read_physical
read_verilog $::env(SYNTH_NETLIST)
link_design parowan_ec
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================

# Starting utilization counts the synthesized cells against the core less
# the macros, so the core is the macro area plus the cells over 48%.
set cells      [cell_area]
set macro_list [macros]
set core_area  [expr {[macro_area] + $cells / ($::env(CORE_UTILIZATION) / 100.0)}]

set gcell    $::env(GCELL)
set cover    $::env(MACRO_EDGE_COVER)
set margin_x $::env(DIE_MARGIN_X)
set margin_y $::env(DIE_MARGIN_Y)
set site     0.46
set row      2.72

set master  [[lindex $macro_list 0] getMaster]
set macro_w [um [$master getHeight]]
set macro_h [um [$master getWidth]]

# Distance of a coordinate past the last routing-tile boundary
proc tile_offset {x} {
    global gcell
    return [expr {(round($x * 1000) % round($gcell * 1000)) / 1000.0}]
}

# Each macro edge that faces the band lies at most MACRO_EDGE_COVER into a
# global-routing tile, because a tile that a macro covers further loses
# most of its tracks. Rows start on the row grid, so the core height takes
# the nearest row count that keeps the north row's lower edge within it,
# and the width follows from the area. Eight rows move the aspect by 3%.
set core_x0 $margin_x
set core_y0 $margin_y
set south_cover [tile_offset [expr {$core_y0 + $macro_h}]]
if {$south_cover > $cover} {
    error "floorplan: the south row's top edge lies $south_cover um into a routing tile, change DIE_MARGIN_Y"
}
set rows {}
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set count [expr {round(sqrt($core_area / $::env(CORE_ASPECT)) / $row) + $step}]
    set north_cover [expr {fmod($gcell - [tile_offset [expr {$core_y0 + $count * $row - $macro_h}]], $gcell)}]
    if {$north_cover <= $cover} {
        set rows $count
        break
    }
}
if {$rows eq {}} {
    error "floorplan: no row count within eight of the target puts the north row's lower edge on a tile boundary"
}
set height [expr {$rows * $row}]
set width  [expr {$site * round($core_area / $height / $site)}]

set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
set die_x1  [expr {$core_x1 + $margin_x}]
set die_y1  [expr {$core_y1 + $margin_y}]

# The rows run on into the north and south margins, so that the margins
# beyond the macro rows hold rows for the ties of the unused port-1 inputs,
# their antenna diodes and the buffers of nets routed there. The outline and
# the starting utilization are those of the core without these strips.
initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 0 $core_x1 $die_y1]
source $platform/make_tracks.tcl

# The rows on the die edges go, so that no rail reaches past the die. A core
# that stops one row short of the edges instead stalled the power grid's
# channel repair.
set edge_rows 0
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == round($die_y1 * $dbu)} {
        odb::dbRow_destroy $site_row
        incr edge_rows
    }
}
if {$edge_rows != 2} {
    error "floorplan: removed $edge_rows rows on the die edges, not 2"
}

puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, aspect %.3f, utilization %.2f%%" \
    $cells $width $height [expr {$width / $height}] [expr {100.0 * $cells / ($width * $height - [macro_area])}]]
puts [format "floorplan: rows %.2f um high, with %.2f um strips beyond each macro row" \
    [expr {$die_y1 - 2 * $row}] [expr {$margin_y - $row}]]
puts [format "floorplan: band edges %.2f and %.2f um into their routing tiles" $south_cover $north_cover]

# =============================================================================
# Macro rows
# =============================================================================

# Rows by name, lines by the first index in the name
foreach row_name {north south} {
    set pattern *$::env(MACRO_[string toupper $row_name])*
    foreach inst $macro_list {
        if {![string match $pattern [$inst getName]]} continue
        if {![regexp {(\d+)} [$inst getName] -> line] || $line > 3} {
            error "floorplan: no line 0 to 3 in the name of [$inst getName]"
        }
        if {[info exists placed($row_name,$line)]} {
            error "floorplan: [$inst getName] and [$placed($row_name,$line) getName] are both line $line"
        }
        set placed($row_name,$line) $inst
    }
}
if {[array size placed] != 8 || [llength $macro_list] != 8} {
    error "floorplan: found [llength $macro_list] macros and [array size placed] by row, not 8"
}

# Lines 0 and 1 face each other across a channel, as do lines 2 and 3, and
# the data edges of both stand just inside tile boundaries. Address edges
# face the band. The outer macros stand within one tile of the core's west
# and east edges, because a strip narrower than the macro row beside them
# took cells whose wires could leave it only across the macros. The gap
# takes what is left.
set edge0   [expr {$gcell * ceil(($core_x0 + $macro_w) / $gcell - 1e-6)}]
set left3   [expr {$gcell * floor(($core_x1 - $macro_w) / $gcell + 1e-6)}]
set channel [expr {$gcell * round($::env(MACRO_CHANNEL) / $gcell)}]
set gap     [expr {$left3 - $edge0 - 2 * $macro_w - 2 * $channel}]
if {abs($gap - $::env(MACRO_GAP)) > $gcell} {
    error [format "floorplan: %.1f um channels leave a gap of %.1f um, not about %s" $channel $gap $::env(MACRO_GAP)]
}

# The router reaches a turned data pin with a met4 jog from a point on the
# met4 half-pitch grid, which tile boundaries share. A point on the macro
# edge leaves too little overlap with the pin (NS Metal), and one deeper
# than 0.13 um brings the via pad too close to the macro's met3 blockage,
# so every data edge stands 0.345 um back from its tile boundary.
set setback 0.345
if {round($gcell * 1000) % 460 != 0} {
    error "floorplan: GCELL $gcell is off the met4 half-pitch grid, so the data-edge setback misses it"
}
set left(0) [expr {$edge0 - $setback - $macro_w}]
set left(1) [expr {$edge0 + $channel + $setback}]
set left(2) [expr {$left3 - $channel - $setback - $macro_w}]
set left(3) [expr {$left3 + $setback}]
set gap     [expr {$left(2) - $left(1) - $macro_w}]
if {$left(0) < $core_x0 || $left(3) + $macro_w > $core_x1} {
    error "floorplan: the data-edge setback moves an outer macro out of the core"
}

# Data edge east for lines 0 and 2, west for 1 and 3
array set orient {
    north,0 R90   north,1 MXR90 north,2 R90   north,3 MXR90
    south,0 MYR90 south,1 R270  south,2 MYR90 south,3 R270
}
foreach key [lsort [array names placed]] {
    lassign [split $key ,] row_name line
    set inst $placed($key)
    set y [expr {$row_name eq "north" ? $core_y1 - $macro_h : $core_y0}]
    $inst setOrient $orient($key)
    $inst setLocation [expr {round($left($line) * $dbu)}] [expr {round($y * $dbu)}]
}

# Data pins on met3 tracks
# The router leaves a turned data pin on met4 by a jog to a via on a met3
# track. With the pin centres 0.15 um off the tracks, as in run 19, the jogs
# overhung the pins toward neighbours 0.3 um away (16 m4.2 markers at
# sign-off). Each row moves away from its die edge by the least distance
# that puts the centres of its data pins on met3 tracks, which adds at most
# one met3 pitch to the band edges' cover.
set met3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer met3]]
set met3_y    [$met3_grid getGridY]
set met3_y0   [lindex $met3_y 0]
set met3_step [expr {[lindex $met3_y 1] - $met3_y0}]
foreach key [lsort [array names placed]] {
    lassign [split $key ,] row_name line
    set inst $placed($key)
    set box [$inst getBBox]
    set data_x [expr {$line % 2 == 0 ? [$box xMax] : [$box xMin]}]
    set phases {}
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [$term isSpecial]} continue
        foreach shape [$term getGeometries] {
            lassign $shape layer pin
            if {[$layer getName] ne "met4" || ([$pin xMin] != $data_x && [$pin xMax] != $data_x)} continue
            lappend phases [expr {(([$pin yMin] + [$pin yMax]) / 2 - $met3_y0) % $met3_step}]
        }
    }
    set phases [lsort -unique -integer $phases]
    if {[llength $phases] != 1} {
        error "floorplan: the data pins of [$inst getName] lie at [llength $phases] phases to the met3 tracks, not one"
    }
    set phase [lindex $phases 0]
    set shift [expr {$row_name eq "north" ? -$phase : ($met3_step - $phase) % $met3_step}]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
    set shifts($row_name) [um $shift]
    puts [format "floorplan: %-5s line %d %-6s at %8.2f %8.2f  %s" \
        $row_name $line $orient($key) $left($line) [um [expr {$y + $shift}]] [$inst getName]]
}
puts [format "floorplan: rows moved %.2f and %.2f um onto the met3 tracks, band edges now %.2f and %.2f um into their routing tiles" \
    $shifts(south) $shifts(north) [expr {$south_cover + $shifts(south)}] [expr {$north_cover - $shifts(north)}]]
puts [format "floorplan: channels %.1f um, gap %.1f um, margins %.2f and %.2f um" \
    $channel $gap [expr {$left(0) - $core_x0}] [expr {$core_x1 - $left(3) - $macro_w}]]

# =============================================================================
# Pins
# =============================================================================

lassign [band] band_x0 band_y0 band_x1 band_y1
set inset 10

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

set_io_pin_constraint -pin_names [port_names $::env(PINS_WEST)] \
    -region left:[expr {$band_y0 + $inset}]-[expr {$band_y1 - $inset}]
set_io_pin_constraint -pin_names [port_names $::env(PINS_EAST)] \
    -region right:[expr {$band_y0 + $inset}]-[expr {$band_y1 - $inset}]

# North pins over the span between the macros of two neighbouring lines: the
# channel of lines 2 and 3, whose mouth is as wide as the channel, takes the
# ring pins better than the narrow gap between lines 1 and 2.
lassign $::env(PINS_NORTH_SPAN) west_line east_line
if {$east_line != $west_line + 1 || $west_line < 0 || $east_line > 3} {
    error "floorplan: PINS_NORTH_SPAN must name two neighbouring lines, not $::env(PINS_NORTH_SPAN)"
}
set span_x0 [expr {$left($west_line) + $macro_w + 1}]
set span_x1 [expr {$left($east_line) - 1}]
set_io_pin_constraint -pin_names [port_names $::env(PINS_NORTH)] -region top:$span_x0-$span_x1

place_pins -hor_layers met3 -ver_layers met2

# =============================================================================
# Ties
# =============================================================================

# One tie cell for each load, so that the unused port-1 inputs get their own
# tie beside the macro edge.
foreach {cell port} {sky130_fd_sc_hd__conb_1 LO sky130_fd_sc_hd__conb_1 HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

report_stage 2_1_floorplan
save_stage 2_1_floorplan.odb
