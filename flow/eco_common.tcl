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

# Closes the global router's incremental pass and routes every net that has
# no wires. The incremental pass reroutes only the nets whose cells it saw
# change: a net whose wires were taken off kept its 446 old guides on run
# 20's database (coef_path/net4302, 6,650 um), and the detailed router
# followed them again. The full global route with its overflow iterations
# routes only the nets without wires (85 new guides for that net).
proc route_unrouted {tag} {
    global_route -end_incremental
    global_route -congestion_iterations 30 -allow_congestion -verbose \
        -congestion_report_file $::env(FLOW_RESULTS)/reports/5_3_congestion_$tag.rpt
}
