# =============================================================================
# rows.tcl  Cells outside the rows, and antenna repair that leaves none there
# =============================================================================

# Cells whose lower edge is on no row's lower edge, or outside that row
proc off_row_cells {} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set area [$row getBBox]
        lappend spans([$area yMin]) [list [$area xMin] [$area xMax]]
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        set inside 0
        if {[info exists spans([$box yMin])]} {
            foreach span $spans([$box yMin]) {
                lassign $span x0 x1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
                    set inside 1
                    break
                }
            }
        }
        if {!$inside} { lappend found $inst }
    }
    return $found
}

# repair_antennas puts each diode beside the pin that it protects. Beside a
# macro pin on an edge without rows (the gap between lines 1 and 2, the die
# margins) there is no row within the legalizer's reach, and the repair stops
# with DPL-0036. The diodes left outside the rows are then removed and the
# rest legalized, so that check_antennas lists those nets as misses. Returns
# the number of diodes removed.
proc repair_antennas_in_rows {diode args} {
    if {![catch {repair_antennas $diode {*}$args} message]} {
        return 0
    }
    if {![string match *DPL-0036* $message]} {
        error $message
    }
    set removed 0
    foreach inst [off_row_cells] {
        if {[[$inst getMaster] getName] ne $diode} {
            error "rows: [$inst getName] ([[$inst getMaster] getName]) is outside the rows"
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    detailed_placement
    puts "rows: removed $removed diodes that had no row beside their pins"
    return $removed
}

# Antenna rounds on a detailed route. Diodes need free sites, so the fill is
# taken out around each round of repair and put back before the wires are
# finished. A route that the router left with violations is not repaired for
# antennas: each round reroutes the whole block, and its iterations go to
# the open violations first. Returns the number of rounds run.
proc antenna_rounds {drc_report antenna_report route_args} {
    set open_violations 0
    if {[file exists $drc_report]} {
        set in [open $drc_report]
        while {[gets $in line] >= 0} {
            if {[string match "*violation type:*" $line]} { incr open_violations }
        }
        close $in
    }
    puts "antennas: $open_violations routing violations left"
    set rounds $::env(ANTENNA_ROUNDS)
    if {$open_violations > 0} {
        puts "antennas: repair skipped on a route with violations"
        set rounds 0
    }
    set round 0
    while {[check_antennas -report_file $antenna_report] && $round < $rounds} {
        incr round
        remove_fillers
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        repair_antennas_in_rows sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
        filler_placement $::env(FILL_CELLS)
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
        global_connect
        detailed_route {*}$route_args
    }
    puts "antennas: $round rounds of repair"
    return $round
}
