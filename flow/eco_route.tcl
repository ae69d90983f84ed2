# =============================================================================
# eco_route.tcl  Legalization and routing of the ECO stage
# =============================================================================

# The second session of the ECO stage: the repaired database of
# eco_repair.tcl is legalized, the nets whose cells are new, resized or moved
# are routed again, and the detailed router's iterations also repair the
# violations left by the detailed-route stage.

source [file dirname [file normalize [info script]]]/eco_common.tcl
eco_open 5_3_eco_repair.odb

# The routed database holds its cells FIRM, which the legalizer does not
# move: resized cells then stay where they overlap their neighbours. For
# the legalizer, the cells that the repair left as they were are LOCKED and
# the others PLACED; the FIRM cells get their status back after it. The
# nets of new, resized and moved cells are routed again.
set before [read_cell_states $::env(FLOW_RESULTS)/5_3_eco_cells.txt]
set firm {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM"} continue
    lappend firm $inst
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
check_placement -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach inst $firm { $inst setPlacementStatus FIRM }

reroute_changed $before

# The global router routes the nets without wires and takes the wires of
# the others as blockages (global_route -start_incremental had not ended
# after a quarter of an hour on this block). Those blockages leave some
# overflow, which the detailed router resolves, so congestion is allowed.
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports/5_3_congestion.rpt

# =============================================================================
# Routing
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set route_args [list -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(ECO_DRT_END_ITERATION)]
detailed_route {*}$route_args
lassign [patch_macro_pin_overlaps $reports/5_3_route_drc.rpt] patched unplaced
set markers [llength [read_route_markers $reports/5_3_route_drc.rpt]]
puts "eco: [expr {$markers - $patched}] routing violations left after $patched patches"
global_connect
check_placement -verbose
check_antennas -report_file $reports/5_3_antennas.rpt

# The database is saved before extraction, which drops the router's patches.
save_stage 5_3_eco.odb

# =============================================================================
# Result
# =============================================================================

read_extracted 5_3_eco.odb after
puts [format "eco: after repair, %d slew and capacitance violators, hold %.3f ns at ff" \
    [violators after] [sta::worst_slack -corner ff -min]]
report_stage 5_3_eco extracted
