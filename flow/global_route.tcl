# =============================================================================
# global_route.tcl  Global routing, repair and antennas
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/rows.tcl

set ::clock_tree_built 1
open_stage 4_2_cts_repair.odb

lassign $::env(SIGNAL_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock met3-$top
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Capacity left to the detailed router, by layer
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# =============================================================================
# Routing
# =============================================================================

set congestion $::env(FLOW_RESULTS)/reports/5_1_congestion.rpt
pin_access
global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion

# =============================================================================
# Repair on routed parasitics
# =============================================================================

# The test inputs are freed for the electrical repair, as at placement, and
# for hold, so that the shift paths are repaired at the fast corner too.
set test_ports [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
unset_case_analysis $test_ports
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
set_case_analysis 0 $test_ports

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
unset_case_analysis $test_ports
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 10
set_case_analysis 0 $test_ports

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# =============================================================================
# Antennas
# =============================================================================

# In a probe, the reroute after the first round of diodes was still in its
# overflow iterations (50 by default) after 28 minutes. Ten are allowed
# here, and what overflow is left goes to the detailed router. A repair that
# had to remove diodes leaves routes to them behind, so the block is routed
# again.
grt::set_congestion_iterations 10
if {[repair_antennas_in_rows sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN) \
        -allow_congestion]} {
    global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion
}

# The reroutes of the diodes' nets take some nets the long way round (in
# run 19's first attempt a 612 um net was routed over the north margin and
# down the east edge, at 0.51 pF and a 4.1 ns slew). The design is repaired
# again on the new routes, and the nets that this changes get one more
# antenna round.
estimate_parasitics -global_routing
unset_case_analysis $test_ports
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
set_case_analysis 0 $test_ports
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $congestion

grt::set_congestion_iterations 10
repair_antennas_in_rows sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin $::env(ANTENNA_MARGIN) -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(FLOW_RESULTS)/reports/5_1_antennas.rpt

# =============================================================================
# Fill
# =============================================================================

# Fill and decap go in before detailed routing, so that the router sees
# their rails and no cell is added beside a finished wire.
# The fill may stand in the free site beside a tie cell that the padding
# kept from logic cells, so the padding is dropped before the check.
filler_placement $::env(FILL_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
global_connect
check_placement -verbose

report_stage 5_1_global_route global_routing
write_guides $::env(FLOW_RESULTS)/5_1_global_route.guide
save_stage 5_1_global_route.odb
