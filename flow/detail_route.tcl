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

antenna_rounds $reports/5_2_route_drc.rpt $reports/5_2_antennas.rpt $route_args

global_connect
check_placement -verbose
report_stage 5_2_detail_route global_routing
save_stage 5_2_detail_route.odb
