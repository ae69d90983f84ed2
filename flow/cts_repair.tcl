# =============================================================================
# cts_repair.tcl  Timing repair on the built tree
# =============================================================================

source [file dirname [info script]]/common.tcl

# The SDC is read with the tree built, so clocks are propagated and the port
# budgets count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
open_stage 4_1_cts.odb

lassign $::env(SIGNAL_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock met3-$top
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# Setup is repaired in functional mode. Hold is repaired with both test
# inputs free, so that the shift paths between neighbouring flops are
# repaired as well.
set test_ports [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 \
    -max_buffer_percent 10
set_case_analysis 0 $test_ports

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 4_2_cts_repair
report_clock_skew -digits 3 >> $::env(FLOW_RESULTS)/reports/4_2_cts_repair.paths
save_stage 4_2_cts_repair.odb
