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

# The global router's incremental state stands while the resizer works, so
# that its moves on routed nets find the router's grid (without it,
# repair_timing crashed in GlobalRouter::getPinGridPositions and
# GlobalRouter::addDirtyNet in run 20).
global_route -start_incremental
# Test inputs free for the electrical repair and scan_en free for hold, as
# after the global route
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -max_buffer_percent 2
puts "eco: after setup repair [format %.3f [sta::worst_slack -corner ss -max]] ns at ss"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Legalization
# =============================================================================

# Only new and resized cells may move; the removed fill leaves the room.
legalize_changed $before

# =============================================================================
# Routing
# =============================================================================

# The wires of every net with a new, resized or moved cell go, and the
# global router's incremental pass, opened before the repair, routes those
# nets again. On run 20's routed database that left the detailed router 35
# markers after ten iterations, as many as the full global route with 30
# overflow iterations that this stage ran before.
set changed 0
set dirty [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[unchanged $before $inst]} continue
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
# The nets over a limit that no change touched are marked for the global
# router by disconnecting and reconnecting one of their pins.
foreach name $violating {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set term [lindex [$net getITerms] 0]
    $term disconnect
    $term connect $net
}
foreach net [dict values $dirty] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $changed cells new, resized or moved, [llength $violating] nets over a limit, [dict size $dirty] nets to route again"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set route_args [list -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(DRT_END_ITERATION)]
detailed_route {*}$route_args

# =============================================================================
# Antennas
# =============================================================================

# Pins that break an antenna rule, from a check_antennas report: a list of
# pin name, net name and the worst ratio over the required one
proc antenna_pins {report} {
    set pins [dict create]
    set in [open $report]
    set net ""; set pin ""; set ratio 0
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} continue
        if {[regexp {^Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> required]} {
            set excess [expr {$ratio / $required}]
            if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 1] < $excess} {
                dict set pins $pin [list $net $excess $ratio]
            }
        } elseif {[string match "*VIOLATED*" $line]} {
            error "eco: unparsed antenna line '$line' in $report"
        }
    }
    close $in
    return $pins
}

# One round of antenna repair on the routed wires. A diode beside the pin
# raises the side-area limit from 400 to about 2,770 (the kit's PWL for
# one diode_2); a pin over that gets a buffer beside it instead, whose
# output diffusion protects the pin, and the long wire ends at the larger
# gate of the buffer. The new cells are legalized with every other cell
# LOCKED before they are connected: the detailed router of this session
# looks for pin access as soon as a pin joins a net, and stops with
# DRT-0073 on a cell that is not yet on a site.
proc antenna_round {round report route_args} {
    set block [ord::get_db_block]
    set pins [antenna_pins $report]
    if {[dict size $pins] == 0} { return 0 }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} { odb::dbInst_destroy $inst }
    }
    set before [cell_states]
    set diode  [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set buffer [[ord::get_db] findMaster $::env(ECO_ANTENNA_BUFFER)]
    global_route -start_incremental
    set edits {}
    set diodes 0; set buffers 0
    foreach pin [dict keys $pins] {
        lassign [dict get $pins $pin] net_name excess ratio
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for $pin" }
        set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco: no net on $pin" }
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$ratio > $::env(ECO_DIODE_RATIO)} {
            set cell [odb::dbInst_create $block $buffer eco_antenna_buffer_${round}_[incr buffers]]
        } else {
            set cell [odb::dbInst_create $block $diode eco_antenna_diode_${round}_[incr diodes]]
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend edits $cell $term
    }
    puts "eco: antenna round $round, [dict size $pins] pins, $diodes diodes, $buffers buffers"
    legalize_changed $before
    set nets [dict create]
    foreach {cell term} $edits {
        set net [$term getNet]
        dict set nets [$net getName] $net
        if {[[$cell getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            [$cell findITerm DIODE] connect $net
        } else {
            set out [odb::dbNet_create $block [$cell getName]_net]
            $term disconnect
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $out
            $term connect $out
            dict set nets [$out getName] $out
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route {*}$route_args
    return [dict size $pins]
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

# Nets named in a detailed-route report of the router's markers
proc marker_nets {report} {
    set names [dict create]
    if {![file exists $report]} { return {} }
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources]] {
            if {[string match net:* $source]} { dict set names [string range $source 4 end] 1 }
        }
    }
    close $in
    return [dict keys $names]
}

# The nets at the router's markers routed again from the global route on.
# Each antenna round reroutes the nets that it changes and the router's
# markers at the SRAM edges rose with them on run 20's database (35 to 70
# after two rounds); one such round brought them back to 33, the same
# places as before the rounds.
proc marker_round {report route_args} {
    set block [ord::get_db_block]
    set names [marker_nets $report]
    puts "eco: marker round, [llength $names] nets"
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name in $report" }
        set term [lindex [$net getITerms] 0]
        $term disconnect
        $term connect $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
}

# Antenna rounds while a net breaks a rule, then one marker round if the
# rounds left more markers than the first route, then antenna rounds again,
# within ECO_ROUTE_ROUNDS in all
set first_markers [report_markers $reports/5_3_route_drc.rpt]
set round 0
set marker_done 0
while {$round < $::env(ECO_ROUTE_ROUNDS)} {
    set antennas [check_antennas -report_file $reports/5_3_antennas_$round.rpt]
    set markers [report_markers $reports/5_3_route_drc.rpt]
    incr round
    if {$antennas} {
        antenna_round $round $reports/5_3_antennas_[expr {$round - 1}].rpt $route_args
    } elseif {!$marker_done && $markers > $first_markers} {
        file copy -force $reports/5_3_route_drc.rpt $reports/5_3_route_drc_$round.rpt
        marker_round $reports/5_3_route_drc_$round.rpt $route_args
        set marker_done 1
    } else {
        break
    }
}
check_antennas -report_file $reports/5_3_antennas.rpt

global_connect
check_placement -verbose
save_stage 5_3_eco.odb

# =============================================================================
# Result
# =============================================================================

read_extracted 5_3_eco.odb after
misses after
report_stage 5_3_eco extracted
