# =============================================================================
# eco.tcl  Repair on the routed database, with extracted parasitics
# =============================================================================

# The repair and the first route run here; the antenna and marker rounds
# and the stage's result run in sessions of their own (eco_round.tcl).

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl
set eco_dir [file dirname [file normalize [info script]]]

set ::clock_tree_built 1
open_stage 5_2_detail_route.odb

# The layer adjustments of the global-route stage are left out: they keep
# room for the detailed router beside an estimate, and here the wires are
# there.
lassign $::env(SIGNAL_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock met3-$top
set reports $::env(FLOW_RESULTS)/reports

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

# The wires of every net with a new, resized or moved cell go, and so do
# those of the nets over a limit; the global route then routes every net
# without wires (route_unrouted).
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
foreach net [dict values $dirty] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $changed cells new, resized or moved, [llength $violating] nets over a limit, [dict size $dirty] nets to route again"
route_unrouted eco
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set route_args [list -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(DRT_END_ITERATION)]
detailed_route {*}$route_args

# =============================================================================
# Rounds
# =============================================================================

# Rounds in sessions of their own (eco_round.tcl): antenna rounds while a
# net breaks a rule, one marker round if the antenna rounds left more
# markers than this first route, within ECO_ROUTE_ROUNDS in all; then the
# stage's database and its report.
global_connect
check_placement -verbose
save_stage 5_3_eco_0.odb
proc run_round {round kind input output drc limit} {
    set ::env(ECO_ROUND) $round
    set ::env(ECO_ROUND_KIND) $kind
    set ::env(ECO_ROUND_IN) $input
    set ::env(ECO_ROUND_OUT) $output
    set ::env(ECO_DRC_IN) $drc
    set ::env(ECO_MARKER_LIMIT) $limit
    exec openroad -no_splash -no_init -threads [ord::thread_count] -exit $::eco_dir/eco_round.tcl \
        >@ stdout 2>@ stderr
}
set current 5_3_eco_0.odb
set drc $reports/5_3_route_drc.rpt
set limit [report_markers $drc]
set last 0
for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
    run_round $round round $current 5_3_eco_$round.odb $drc $limit
    set in [open $::env(FLOW_RESULTS)/5_3_eco_round_$round.kind]
    set kind [string trim [read $in]]
    close $in
    if {$kind eq "none"} break
    if {$kind ni {antenna marker}} { error "eco: round $round of unknown kind '$kind'" }
    set current 5_3_eco_$round.odb
    set drc $reports/5_3_route_drc_$round.rpt
    set last $round
    if {$kind eq "marker"} { set limit -1 }
}
run_round $last result $current 5_3_eco.odb $drc -1
