# =============================================================================
# eco.tcl  Repair on the routed database, with extracted parasitics
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/rows.tcl

set ::clock_tree_built 1
open_stage 5_2_detail_route.odb

# The layer adjustments of the global-route stage are left out: they keep
# room for the detailed router beside an estimate, and here the wires are
# there.
lassign $::env(SIGNAL_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock met3-$top
set reports $::env(FLOW_RESULTS)/reports

# =============================================================================
# Parasitics
# =============================================================================

# Extraction runs in a child session (eco_extract.tcl says why). The repair
# estimates the nets that it changes from wire-load models (EST-0027), since
# the resizer takes no placement estimate beside a SPEF (EST-0104).
set eco_dir [file dirname [file normalize [info script]]]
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

# Names of the nets of the pins that a violator report lists
proc violating_nets {report} {
    set block [ord::get_db_block]
    set names [dict create]
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![string match "*(VIOLATED)*" $line]} continue
        set pin   [lindex [split [string trim $line]] 0]
        set slash [string last / $pin]
        set inst  [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for $pin in $report"
        }
        set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "eco: no net on $pin in $report"
        }
        dict set names [[$term getNet] getName] 1
    }
    close $in
    return [dict keys $names]
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

read_extracted 5_2_detail_route.odb before
set open [misses before]
set violating [violating_nets $reports/5_3_eco_before.rpt]
if {!$open} {
    puts "eco: nothing to repair"
    save_stage 5_3_eco.odb
    report_stage 5_3_eco extracted
    exit
}

# =============================================================================
# Repair
# =============================================================================

# The fill holds the decap cells too, which remove_fillers leaves in place
# (their class is CORE), so every cell of the fill list is removed.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} { odb::dbInst_destroy $inst }
}
set before [cell_states]

# Test inputs free for the electrical repair and scan_en free for hold, as
# after the global route
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 $test_ports
# Setup gets no repair_timing of its own here: on a routed database read
# from disk its moves call into the global router's state, which the
# session lacks, and run 20's ECO stage crashed there twice, in a buffer
# removal (GlobalRouter::getPinGridPositions) and in a resize
# (GlobalRouter::addDirtyNet). The resizing of repair_design and the new
# routes of the nets over a limit are what mends setup here.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Legalization
# =============================================================================

# Only new and resized cells may move. The others are LOCKED while the
# legalizer runs, the diodes and ties among them too, and get their status
# back after it. The removed fill leaves the room.
set statuses {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lappend statuses $inst [$inst getPlacementStatus]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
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

# =============================================================================
# Routing
# =============================================================================

# The wires of every net with a new, resized or moved cell go, and the
# global router routes those nets beside the wires of the others. Without
# its overflow iterations the direct routes left the detailed router about
# 300 shorts that it could not resolve (run 19's routed database), so they
# stay.
set changed 0
set dirty [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [$master getName] [$inst getLocation] [$inst getOrient]]} continue
    incr changed
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set dirty [$net getName] $net
    }
}

# The nets over a limit on their routed wires are routed again too, whether
# the repair changed them or not: most of them are detours left by the
# global route's antenna rounds (run 19's net5140 ran 3,751 um between pins
# within 20 um of each other).
set block [ord::get_db_block]
foreach name $violating {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set dirty $name $net }
}
foreach net [dict values $dirty] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $changed cells new, resized or moved, [llength $violating] nets over a limit, [dict size $dirty] nets to route again"

global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports/5_3_congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set route_args [list -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(DRT_END_ITERATION)]
detailed_route {*}$route_args
antenna_rounds $reports/5_3_route_drc.rpt $reports/5_3_antennas.rpt $route_args

global_connect
check_placement -verbose
save_stage 5_3_eco.odb

# =============================================================================
# Result
# =============================================================================

read_extracted 5_3_eco.odb after
misses after
report_stage 5_3_eco extracted
