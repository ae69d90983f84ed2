# =============================================================================
# eco_common.tcl  Procedures of the ECO stage and its rounds
# =============================================================================

# Extraction runs in child sessions (eco_extract.tcl says why), one for
# each corner of the repair and both at once: the slow corner on the kit's
# maximum rules, the fast one on its minimum rules. On the nominal rules
# alone, run 22's stage read 37 pins over a limit and setup at +0.077 ns
# where the sign-off command read 260 pins and -0.182 ns. The repair
# estimates the nets that it changes from wire-load models (EST-0027), since
# the resizer takes no placement estimate beside a SPEF (EST-0104).
proc read_extracted {odb tag} {
    set logs $::env(FLOW_RESULTS)/logs
    set script {}
    foreach corner {ss ff} {
        set spef $::env(FLOW_RESULTS)/5_3_eco_${tag}_$corner.spef
        file delete $spef
        append script [format {env ECO_EXTRACT_ODB=%s ECO_EXTRACT_SPEF=%s ECO_EXTRACT_RULES=%s             openroad -no_splash -no_init -exit %s > %s 2>&1 & %s=$!; }             $odb $spef $::env(ECO_RULES_$corner) $::eco_dir/eco_extract.tcl             $logs/5_3_eco_extract_${tag}_$corner.log $corner]
    }
    append script {wait $ss && wait $ff}
    if {[catch {exec sh -c $script} message]} {
        error "eco: extraction for $tag failed ($message); see $logs/5_3_eco_extract_${tag}_*.log"
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(FLOW_RESULTS)/5_3_eco_${tag}_$corner.spef
    }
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
    set clock [llength [clock_pins_over $::eco_clock_slew]]
    set setup [sta::worst_slack -corner ss -max]
    set hold  [sta::worst_slack -corner ff -min]
    puts [format "eco: %s, %d slew and capacitance violators, %d clock pins over %.2f ns, setup %.3f ns at ss, hold %.3f ns at ff" \
        $tag $count $clock $::eco_clock_slew $setup $hold]
    return [expr {$count > 0 || $clock > 0 || $setup < 0 || $hold < 0}]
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
# A net in ::eco_forced_guides (the repeater chains) always gets its old
# guides back, and so does a clock net whose old guides reach its pins: in
# run 24 the antenna rounds routed clknet_leaf_166_clk_regs and
# clknet_leaf_520_clk_regs again on new guides (614 to 973 um, 366 to
# 455 um), and a capture latency grew by 0.206 ns at ff, which turned a scan
# link's hold slack from +0.071 to -0.136 ns.
# A pin that the old guides miss by at most eco_guide_reach um (a diode or a
# buffer legalized beside the pin that it serves, a resized cell moved by
# the legalizer; about eight global-route cells) gets a box on every layer from the pin to the nearest old
# guide, a global-route cell wider all round. In run 24 the antenna rounds
# sent 22 nets onto their new guides because such a pin missed the old ones
# (residual_stage/net3237: 911 um of old guides against 1,270 um of new),
# and the repair round after them read setup at -2.252 ns at ss.
# A net with a pin farther from its old guides keeps its new guides: in
# run 24 the setup repair cloned two loads onto
# gen_memory[1].coef_port/net2161 some 800 um west of its old guides, the
# detailed router left the guides to reach them and ran through two SRAMs
# (62 shorts on met1 to met3).
set ::eco_guide_growth 1.15
set ::eco_guide_reach 50
set ::eco_stack {li1 met1 met1 met2 met2 met3 met3 met4 met4 met4}

# Boxes that join each pin of the net to the nearest of the guides, for the
# pins that no guide touches; "far" when a pin lies more than
# eco_guide_reach um from every guide
proc guide_patches {net guides} {
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set grid  [[$block getGCellGrid] getGridX]
    set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set reach [expr {$::eco_guide_reach * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    set patches {}
    foreach box $boxes {
        set best -1
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1
            set dx [expr {max(0, max($x0 - [$box xMax], [$box xMin] - $x1))}]
            set dy [expr {max(0, max($y0 - [$box yMax], [$box yMin] - $y1))}]
            if {$best < 0 || $dx + $dy < $best} {
                set best [expr {$dx + $dy}]
                # The point of the guide nearest to the pin's box
                set px [expr {min(max(([$box xMin] + [$box xMax]) / 2, $x0), $x1)}]
                set py [expr {min(max(([$box yMin] + [$box yMax]) / 2, $y0), $y1)}]
            }
            if {$best == 0} break
        }
        if {$best == 0} continue
        if {$best < 0 || $best > $reach} { return far }
        set patches [concat $patches [stack_box $::eco_stack $tech $pitch $box $px $py]]
    }
    return $patches
}
set ::eco_forced_guides [dict create]
proc route_unrouted {tag} {
    set block [ord::get_db_block]
    set old [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set guides [net_guides $net]
        if {[llength $guides] > 0} { dict set old [$net getName] $guides }
    }
    # The routed block is congested in the global router's view, so the
    # incremental route too runs with -allow_congestion: without it, run 24's
    # repair round stopped with GRT-0232.
    global_route -end_incremental -allow_congestion
    global_route -congestion_iterations 30 -allow_congestion -verbose \
        -congestion_report_file $::env(FLOW_RESULTS)/reports/5_3_congestion_$tag.rpt
    set kept 0
    dict for {name guides} $old {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set old_length [guide_length $guides]
        set new_length [guide_length [net_guides $net]]
        set forced [dict exists $::eco_forced_guides $name]
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        if {!$forced && !$clock && $new_length <= $::eco_guide_growth * $old_length} continue
        set patches {}
        if {!$forced} {
            set patches [guide_patches $net $guides]
            if {$patches eq "far"} {
                puts [format "eco: %s takes its new guides, since its old ones miss a pin by more than %s um, %.0f um against %.0f um" \
                    $name $::eco_guide_reach [expr {$old_length / 1000.0}] [expr {$new_length / 1000.0}]]
                continue
            }
        }
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        foreach guide [concat $guides $patches] {
            lassign $guide layer via x0 y0 x1 y1
            odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr kept
        set why [expr {$forced ? " (repeater chain)" : ($clock ? " (clock net)" : "")}]
        set added [expr {[llength $patches] ? ", [expr {[llength $patches] / 5}] pins joined to them" : ""}]
        puts [format "eco: %s keeps its old guides%s%s, %.0f um against %.0f um" $name $why $added \
            [expr {$old_length / 1000.0}] [expr {$new_length / 1000.0}]]
    }
    puts "eco: $tag, [dict size $old] nets routed again, $kept of them on their old guides"
}

# =============================================================================
# Nets over a limit
# =============================================================================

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

# =============================================================================
# Repeaters on long routes
# =============================================================================

# The repair buffers a net along an estimate from its pins, so a net that
# stays over its slew limit after it is most often a route far longer than
# its pins' spread, which the repair can only resize (run 22: 260 pins at ss
# on 18 nets, coef_path/net4321 3,027 um between pins 703 um apart). Such a
# net gets a chain of repeaters along its own route, one each
# ECO_REPEATER_LENGTH at most (eco_repeaters.py finds the points), and the
# nets of the chain keep the route's guides, with guides added between each
# point and its legalized repeater, and at each of their cells that the
# repair resized or the legalizer moved. Nets with a cell that the repair
# added are left out (their wires no longer reach all their pins), and so
# are clock nets.
#
# place_repeaters writes the plan and places the repeaters, unconnected, so
# that they are legalized before any pin joins a net (the rule of the
# antenna rounds); connect_repeaters then joins the chains.
# Nets on the worst path to each endpoint with negative setup slack at ss,
# with no new cell on them and not in the list given; clock nets are left
# out. eco_repeaters.py leaves alone those whose route is shorter than
# ECO_REPEATER_LENGTH. In run 24 the four failing paths of the detailed
# route (to gen_memory[*].coef_port/write_data[*], -1.083 ns at worst) each
# ran through one or two routes of 2,200 to 2,600 um.
proc failing_path_nets {before skip} {
    set found [dict create]
    foreach name $skip { dict set found $name 0 }
    foreach end [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 1000 \
            -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            if {![$pin is_driver]} continue
            set net [sta::sta_to_db_net [$pin net]]
            if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
            dict set found [$net getName] 0
            if {[$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
            set old 1
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {![[$inst getMaster] isBlock] && ![dict exists $before [$inst getName]]} { set old 0; break }
            }
            if {$old} { dict set found [$net getName] 1 }
        }
    }
    set names {}
    dict for {name take} $found { if {$take} { lappend names $name } }
    return $names
}

proc place_repeaters {before tag} {
    set block [ord::get_db_block]
    set report $::env(FLOW_RESULTS)/reports/5_3_eco_${tag}_slew.rpt
    report_check_types -max_slew -violators > $report
    set names {}
    foreach name [violating_nets $report] {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set old 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![[$inst getMaster] isBlock] && ![dict exists $before [$inst getName]]} { set old 0; break }
        }
        if {$old} { lappend names $name }
    }
    puts "eco: $tag, [llength $names] nets over the slew limit with no new cell on them"
    set long [failing_path_nets $before $names]
    puts "eco: $tag, [llength $long] more nets on failing setup paths with no new cell on them"
    set names [concat $names $long]
    return [repeater_plan $names $tag $::env(ECO_REPEATER_BUFFER) eco_repeater_${tag} {}]
}

# Clock nets over the clock-path slew target
# The clock tree's nets that run through crowded channel mouths come back
# from the detailed route at three to four times their span, and their
# drivers then read over the SDC's 0.30 ns clock-path limit at ss, which
# OpenSTA's slew check does not hold them to. Each clock net with a load pin
# over ::eco_clock_slew at ss gets one ::eco_clock_buffer repeater at the
# middle of its route to its farthest load, which takes the loads beyond
# that point, and keeps its route's guides as the repeater chains do. The
# loads behind the repeater come one buffer later, which the stage's hold
# and setup repair then see on the extraction of the next round.
set ::eco_clock_slew 0.28
set ::eco_clock_buffer sky130_fd_sc_hd__clkbuf_16
proc clock_pins_over {limit} {
    set over {}
    foreach net [sta::find_all_clk_nets] {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $limit} { lappend over [list [$net getName] [get_full_name $pin] $slew] }
        }
    }
    return $over
}
proc place_clock_repeaters {before tag} {
    set block [ord::get_db_block]
    set names [dict create]
    foreach entry [clock_pins_over $::eco_clock_slew] {
        lassign $entry name pin slew
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set old 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![[$inst getMaster] isBlock] && ![dict exists $before [$inst getName]]} { set old 0; break }
        }
        if {$old} { dict set names $name 1 }
    }
    puts "eco: $tag, [dict size $names] clock nets over $::eco_clock_slew ns at ss with no new cell on them"
    return [repeater_plan [dict keys $names] ${tag}_clock $::eco_clock_buffer eco_clock_repeater_${tag} 1]
}

# A chain plan for the nets NAMES from eco_repeaters.py, with repeaters of
# MASTER named PREFIX_N: steps of at most ECO_REPEATER_LENGTH along the
# path to the farthest load, or COUNT repeaters at equal steps if COUNT is
# given.
proc repeater_plan {names tag master_name prefix count} {
    set block [ord::get_db_block]
    if {![llength $names]} { return {} }
    set base $::env(FLOW_RESULTS)/5_3_eco_${tag}_repeaters
    set out [open $base.nets w]
    puts $out [join $names \n]
    close $out
    file delete $base.txt
    write_db $base.odb
    set ::env(ECO_REPEATER_ODB) $base.odb
    set ::env(ECO_REPEATER_NETS) $base.nets
    set ::env(ECO_REPEATER_OUT) $base.txt
    set ::env(ECO_REPEATER_COUNT) $count
    if {[catch {exec openroad -python -no_splash -exit $::eco_dir/eco_repeaters.py \
            > $::env(FLOW_RESULTS)/logs/5_3_eco_${tag}_repeaters.log 2>@1} message]} {
        error "eco: eco_repeaters.py failed ($message); see logs/5_3_eco_${tag}_repeaters.log"
    }
    file delete $base.odb
    set master [[ord::get_db] findMaster $master_name]
    set width  [$master getWidth]
    set height [$master getHeight]
    set plan {}
    set in [open $base.txt]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            net {
                set net [$block findNet [lindex $fields 1]]
                if {$net eq "NULL"} { error "eco: no net [lindex $fields 1] in $base.txt" }
                lappend plan [list net $net]
            }
            repeater {
                lassign [lrange $fields 1 2] x y
                set cell [odb::dbInst_create $block $master ${prefix}_[incr ::eco_repeaters]]
                $cell setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
                $cell setPlacementStatus PLACED
                lappend plan [list repeater $cell $x $y]
            }
            load {
                lassign [lrange $fields 1 3] owner inst_name pin
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} { error "eco: no instance $inst_name in $base.txt" }
                set term [$inst findITerm $pin]
                if {$term eq "NULL"} { error "eco: no pin $inst_name/$pin in $base.txt" }
                lappend plan [list load $owner $term]
            }
            default { error "eco: unparsed line '$line' in $base.txt" }
        }
    }
    close $in
    return $plan
}
set ::eco_repeaters 0

# Guides on every layer over a cell's box and a point, one global-route
# cell wider all round (two toward the upper edges, which the snap cuts)
proc stack_box {stack tech pitch box x y} {
    set x0 [expr {(min($x, [$box xMin]) / $pitch - 1) * $pitch}]
    set y0 [expr {(min($y, [$box yMin]) / $pitch - 1) * $pitch}]
    set x1 [expr {(max($x, [$box xMax]) / $pitch + 2) * $pitch}]
    set y1 [expr {(max($y, [$box yMax]) / $pitch + 2) * $pitch}]
    set list {}
    foreach {layer via} $stack {
        lappend list [list [$tech findLayer $layer] [$tech findLayer $via] $x0 $y0 $x1 $y1]
    }
    return $list
}

# Joins the chains of a plan, after legalization, and gives every net of a
# chain the old route's guides, with a box on every layer at each repeater
# from the point on the route to the legalized cell, a global-route cell
# wider all round, so that the router can reach the repeater's pins from
# the route.
proc connect_repeaters {plan before} {
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set grid  [[$block getGCellGrid] getGridX]
    set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set stack $::eco_stack
    set guides [dict create]
    set count 0; set nets 0; set moved 0
    foreach step $plan {
        switch -- [lindex $step 0] {
            net {
                set net [lindex $step 1]
                set driven $net
                set chain [list $net]
                set old [net_guides $net]
                dict set guides [$net getName] $old
                foreach term [$net getITerms] {
                    set inst [$term getInst]
                    if {[[$inst getMaster] isBlock] || [unchanged $before $inst]} continue
                    set box [$inst getBBox]
                    dict set guides [$net getName] [concat [dict get $guides [$net getName]] \
                        [stack_box $stack $tech $pitch $box [$box xMin] [$box yMin]]]
                }
                incr nets
            }
            repeater {
                lassign $step - cell x y
                set output [odb::dbNet_create $block [$cell getName]_net]
                [$cell findITerm A] connect $driven
                [$cell findITerm X] connect $output
                dict set guides [$output getName] [dict get $guides [[lindex $chain 0] getName]]
                set boxes [stack_box $stack $tech $pitch [$cell getBBox] $x $y]
                foreach name [list [$driven getName] [$output getName]] {
                    dict set guides $name [concat [dict get $guides $name] $boxes]
                }
                lappend chain $output
                set driven $output
                incr count
            }
            load {
                lassign $step - owner term
                $term disconnect
                $term connect [lindex $chain $owner]
                incr moved
            }
        }
    }
    dict for {name list} $guides {
        set net [$block findNet $name]
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        foreach guide $list {
            lassign $guide layer via x0 y0 x1 y1
            odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        dict set ::eco_forced_guides $name 1
    }
    puts "eco: $count repeaters on $nets nets, $moved loads moved to them"
}

# =============================================================================
# Repair pass
# =============================================================================

# One pass of repair on extracted parasitics, with repeaters, legalization
# and the global route of every net that it touched; the caller runs the
# detailed route. violating: nets over a limit on the extraction, which are
# routed again whether the repair changed them or not (most of them are
# detours left by the global route's antenna rounds: run 19's net5140 ran
# 3,751 um between pins within 20 um of each other).
proc repair_pass {tag violating} {
    set block [ord::get_db_block]
    # The fill holds the decap cells too, which remove_fillers leaves in
    # place (their class is CORE), so every cell of the fill list is removed.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} { odb::dbInst_destroy $inst }
    }
    set before [cell_states]

    # The global router's incremental state stands while the resizer works,
    # so that its moves on routed nets find the router's grid (without it,
    # repair_timing crashed in GlobalRouter::getPinGridPositions and
    # GlobalRouter::addDirtyNet in run 20).
    global_route -start_incremental
    # Test inputs free for the electrical repair and scan_en free for hold,
    # as after the global route
    set test_ports [get_ports {test_mode scan_en}]
    unset_case_analysis $test_ports
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    set_case_analysis 0 $test_ports
    # Setup is repaired by sizing and pin swaps only. The resizer estimates
    # the nets that it changes from wire-load models, which cannot see the
    # routes: in run 24 it cloned gen_memory[1].coef_port/wire5027 onto two
    # loads 870 um west of its driver's net, which then ran 4,504 um instead
    # of 2,568 um, and the path through it went from -0.805 to -1.985 ns.
    # Long routes on failing paths get repeaters along the route instead
    # (place_repeaters).
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -max_buffer_percent 2 \
        -skip_gate_cloning -skip_buffering -skip_buffer_removal
    puts "eco: $tag, after setup repair [format %.3f [sta::worst_slack -corner ss -max]] ns at ss"
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 2
    set_case_analysis 0 [get_ports scan_en]
    set plan [concat [place_repeaters $before $tag] [place_clock_repeaters $before $tag]]

    # Only new and resized cells may move; the removed fill leaves the room.
    legalize_changed $before
    connect_repeaters $plan $before

    # The wires of every net with a new, resized or moved cell go, and so do
    # those of the nets over a limit; the global route then routes every net
    # without wires (route_unrouted).
    set changed 0
    set dirty [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[unchanged $before $inst]} continue
        incr changed
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set dirty [$net getName] $net
        }
    }
    foreach name $violating {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set dirty $name $net }
    }
    foreach net [dict values $dirty] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $tag, $changed cells new, resized or moved, [llength $violating] nets over a limit, [dict size $dirty] nets to route again"
    route_unrouted $tag
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}
