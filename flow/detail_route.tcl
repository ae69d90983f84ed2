# =============================================================================
# detail_route.tcl  Detailed routing and antenna repair
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/rows.tcl

set ::clock_tree_built 1
open_stage 5_1_global_route.odb

lassign $::env(SIGNAL_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock met3-$top

set reports $::env(FLOW_RESULTS)/reports
# The layers come from set_routing_layers above.
set route_args [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(DRT_END_ITERATION)]

detailed_route {*}$route_args

# =============================================================================
# Antennas
# =============================================================================

# Diodes need free sites, so the fill is taken out around each round of
# repair and put back before the wires are finished. A route that the router
# left with violations is not repaired for antennas: each round reroutes the
# whole block, and its iterations go to the open violations first.
proc route_violations {report} {
    if {![file exists $report]} { return 0 }
    set count 0
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[string match "*violation type:*" $line]} { incr count }
    }
    close $in
    return $count
}
set open_violations [route_violations $reports/5_2_route_drc.rpt]
puts "detail_route: $open_violations routing violations left"
set rounds $::env(ANTENNA_ROUNDS)
if {$open_violations > 0} {
    puts "detail_route: antenna repair skipped on a route with violations"
    set rounds 0
}
set round 0
while {[check_antennas -report_file $reports/5_2_antennas.rpt] && $round < $rounds} {
    incr round
    remove_fillers
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    repair_antennas_in_rows sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    global_connect
    detailed_route {*}$route_args
}
puts "detail_route: $round rounds of antenna repair"

global_connect
check_placement -verbose
report_stage 5_2_detail_route global_routing
save_stage 5_2_detail_route.odb
