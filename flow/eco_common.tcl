# =============================================================================
# eco_common.tcl  Procedures of the ECO stage and its rounds
# =============================================================================

# Extraction runs in a child session (eco_extract.tcl says why). The repair
# estimates the nets that it changes from wire-load models (EST-0027), since
# the resizer takes no placement estimate beside a SPEF (EST-0104).
proc read_extracted {odb tag} {
    set spef $::env(FLOW_RESULTS)/5_3_eco_$tag.spef
    set ::env(ECO_EXTRACT_ODB)  $odb
    set ::env(ECO_EXTRACT_SPEF) $spef
    exec openroad -no_splash -no_init -exit $::eco_dir/eco_extract.tcl \
        > $::env(FLOW_RESULTS)/logs/5_3_eco_extract_$tag.log 2>@1
    read_spef $spef
}

# Pins over their slew or capacitance limit at either corner, and the worst
# slacks, in the stage's report
proc misses {tag} {
    set file $::env(FLOW_RESULTS)/reports/5_3_eco_$tag.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "*(VIOLATED)*" $line]} { incr count }
    }
    close $in
    set setup [sta::worst_slack -corner ss -max]
    set hold  [sta::worst_slack -corner ff -min]
    puts [format "eco: %s, %d slew and capacitance violators, setup %.3f ns at ss, hold %.3f ns at ff" \
        $tag $count $setup $hold]
    return [expr {$count > 0 || $setup < 0 || $hold < 0}]
}

# States of the cells, to tell which ones a repair changed
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# True when the cell has the master, place and orientation that
# cell_states recorded
proc unchanged {before inst} {
    set name [$inst getName]
    return [expr {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# Legalization in which only new and changed cells may move. The others are
# LOCKED while the legalizer runs, the diodes and ties among them too, and
# get their status back after it.
proc legalize_changed {before} {
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lappend statuses $inst [$inst getPlacementStatus]
        if {[unchanged $before $inst]} {
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus PLACED
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    foreach {inst status} $statuses {
        if {$status ne "NONE"} { $inst setPlacementStatus $status }
    }
}

# Markers in a detailed-route report (the router writes none when it ends
# clean)
proc report_markers {report} {
    if {![file exists $report]} { return 0 }
    set count 0
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[string match "*violation type:*" $line]} { incr count }
    }
    close $in
    return $count
}

# Total length of a list of guides (layer, via layer, box), counted along
# each guide box
proc guide_length {guides} {
    set total 0
    foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1
        set total [expr {$total + max($x1 - $x0, $y1 - $y0)}]
    }
    return $total
}

proc net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $guides
}

# Closes the global router's incremental pass and routes every net that has
# no wires. The incremental pass reroutes only the nets whose cells it saw
# change: a net whose wires were taken off kept its 446 old guides on run
# 20's database (coef_path/net4302, 6,650 um), and the detailed router
# followed them again. The full global route with its overflow iterations
# routes only the nets without wires (85 new guides for that net). It sees
# the routed block as congested, though, and in run 21 it sent 33 nets
# round detours (coef_access_data[28]: 1,202 to 3,210 um, on the worst setup
# path). A net whose new guides run more than eco_guide_growth times the
# length of its old ones therefore keeps its old guides; on run 20's
# database that kept 48 of 87 nets and left no net more than 100 um longer
# than before the stage.
set ::eco_guide_growth 1.15
proc route_unrouted {tag} {
    set block [ord::get_db_block]
    set old [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set guides [net_guides $net]
        if {[llength $guides] > 0} { dict set old [$net getName] $guides }
    }
    global_route -end_incremental
    global_route -congestion_iterations 30 -allow_congestion -verbose \
        -congestion_report_file $::env(FLOW_RESULTS)/reports/5_3_congestion_$tag.rpt
    set kept 0
    dict for {name guides} $old {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set old_length [guide_length $guides]
        set new_length [guide_length [net_guides $net]]
        if {$new_length <= $::eco_guide_growth * $old_length} continue
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1
            odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr kept
        puts [format "eco: %s keeps its old guides, %.0f um against %.0f um" $name \
            [expr {$old_length / 1000.0}] [expr {$new_length / 1000.0}]]
    }
    puts "eco: $tag, [dict size $old] nets routed again, $kept of them on their old guides"
}
