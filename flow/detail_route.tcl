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

# The nets that break an antenna rule on the detailed route are only
# reported here; the ECO stage's antenna rounds mend them on the routed
# wires, one diode or buffer beside each pin with every other cell locked.
# repair_antennas on a route without violations (run 24) put 652 diodes in
# the rows and the legalizer then failed on 72 cells (DPL-0036), so the
# stage's own round, antenna_rounds in rows.tcl, is not called.
check_antennas -report_file $reports/5_2_antennas.rpt

global_connect
check_placement -verbose
report_stage 5_2_detail_route global_routing
save_stage 5_2_detail_route.odb
