# =============================================================================
# global_route.tcl  Global routing, repair and antennas
# =============================================================================

source [file dirname [info script]]/common.tcl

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

# The router also uses the die margins above and below the macro rows, where
# there are no rows. repair_design and repair_timing legalize the buffers
# that they add as they go, and one that they put on such a route has no row
# within the legalizer's reach (DPL-0036), which leaves the estimated
# parasitics unusable. Such cells are moved to the nearest row, the block is
# legalized and routed again, and the repair runs again.
proc nearest_row_location {inst} {
    set box   [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set area [$row getBBox]
        if {[$area xMax] - [$area xMin] < $width} continue
        set x [expr {min(max([$box xMin], [$area xMin]), [$area xMax] - $width)}]
        set y [$area yMin]
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    return [lrange $best 1 2]
}

# Cells whose lower edge is on no row's lower edge, or outside that row
proc off_row_cells {} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set area [$row getBBox]
        lappend spans([$area yMin]) [list [$area xMin] [$area xMax]]
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        set inside 0
        if {[info exists spans([$box yMin])]} {
            foreach span $spans([$box yMin]) {
                lassign $span x0 x1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
                    set inside 1
                    break
                }
            }
        }
        if {!$inside} { lappend found $inst }
    }
    return $found
}

proc in_rows {args} {
    global congestion
    for {set round 1} {$round <= 6} {incr round} {
        if {![catch {{*}$args} message]} return
        if {![string match *DPL-0036* $message]} { error $message }
        set cells [off_row_cells]
        foreach inst $cells {
            lassign [nearest_row_location $inst] x y
            $inst setLocation $x $y
        }
        puts "global_route: [lindex $args 0] round $round moved [llength $cells] cells from outside the rows"
        detailed_placement
        global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion
        estimate_parasitics -global_routing
    }
    error "global_route: [lindex $args 0] left cells outside the rows after six rounds"
}

# The test inputs are freed for the electrical repair, as at placement, and
# scan_en again for hold, so that the shift paths are repaired too.
set test_ports [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
unset_case_analysis $test_ports
in_rows repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
set_case_analysis 0 $test_ports

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
in_rows repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
in_rows repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# =============================================================================
# Antennas
# =============================================================================

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(FLOW_RESULTS)/reports/5_1_antennas.rpt

# =============================================================================
# Fill
# =============================================================================

# Fill and decap go in before detailed routing, so that the router sees
# their rails and no cell is added beside a finished wire.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_stage 5_1_global_route global_routing
write_guides $::env(FLOW_RESULTS)/5_1_global_route.guide
save_stage 5_1_global_route.odb
