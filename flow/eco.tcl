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
# Repair and first route
# =============================================================================

repair_pass eco $violating

set route_args [list -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(DRT_END_ITERATION)]
detailed_route {*}$route_args

# =============================================================================
# Rounds
# =============================================================================

# Rounds in sessions of their own (eco_round.tcl): antenna rounds while a
# net breaks a rule, up to ECO_REPAIR_ROUNDS repair rounds while a net is
# over a limit or a slack is negative, one marker round if the rounds left
# more markers than this first route, within ECO_ROUTE_ROUNDS in all; then
# the stage's database and its report.
global_connect
check_placement -verbose
save_stage 5_3_eco_0.odb
set ::env(ECO_REPAIR_LEFT) $::env(ECO_REPAIR_ROUNDS)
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
    if {$kind ni {antenna repair marker}} { error "eco: round $round of unknown kind '$kind'" }
    if {$kind eq "repair"} { incr ::env(ECO_REPAIR_LEFT) -1 }
    set current 5_3_eco_$round.odb
    set drc $reports/5_3_route_drc_$round.rpt
    set last $round
    if {$kind eq "marker"} { set limit -1 }
}
run_round $last result $current 5_3_eco.odb $drc -1
