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

# The router also uses the die margins above and below the macro rows and
# beside the outer macros, and the gap between lines 1 and 2, where there
# are no rows. A buffer that a repair
# puts on such a route has no row within the legalizer's reach (DPL-0036),
# and the failure leaves the estimated parasitics unusable. The nets routed
# there are therefore kept from the repairs with dont_touch, and listed.
proc margin_boxes {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [macros] {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {$x0 - [$core xMin] < [$core xMax] - $x1} {
            if {$x0 - [$core xMin] < 14000} { set x0 [$die xMin] }
        } elseif {[$core xMax] - $x1 < 14000} {
            set x1 [$die xMax]
        }
        if {[$box yMax] >= [$core yMax]} {
            lappend boxes [list $x0 [$box yMax] $x1 [$die yMax]]
        }
        if {[$box yMin] <= [$core yMin]} {
            lappend boxes [list $x0 [$die yMin] $x1 [$box yMin]]
        }
        if {$x0 == [$die xMin]} {
            lappend boxes [list $x0 [$box yMin] [$box xMin] [$box yMax]]
        }
        if {$x1 == [$die xMax]} {
            lappend boxes [list [$box xMax] [$box yMin] $x1 [$box yMax]]
        }
        # A gap to the next macro of the row too narrow for rows
        foreach other [macros] {
            set next [$other getBBox]
            set space [expr {[$next xMin] - [$box xMax]}]
            if {[$next yMin] == [$box yMin] && $space > 0 && $space < 30000} {
                lappend boxes [list [$box xMax] [$box yMin] [$next xMin] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc margin_nets {guides} {
    set boxes [margin_boxes]
    set found {}
    set in [open $guides]
    set net {}
    while {[gets $in line] >= 0} {
        set words [split [string trim $line]]
        if {[llength $words] == 1 && $line ni {( )}} {
            set net [string trim $line]
            set hit 0
            continue
        }
        if {[llength $words] < 5 || $hit} continue
        lassign $words x0 y0 x1 y1
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                set hit 1
                lappend found $net
                break
            }
        }
    }
    close $in
    return $found
}
# The test inputs are freed for the electrical repair, as at placement, and
# scan_en again for hold, so that the shift paths are repaired too.
set guides $::env(FLOW_RESULTS)/5_1_first_route.guide
write_guides $guides
set kept {}
foreach name [margin_nets $guides] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend kept $net
    $net setDoNotTouch 1
}
file delete $guides
puts "global_route: [llength $kept] nets routed through the die margins or the gap are kept from the repairs"
set report [open $::env(FLOW_RESULTS)/reports/5_1_margin_nets.txt w]
foreach net $kept { puts $report [$net getName] }
close $report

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
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

foreach net $kept { $net setDoNotTouch 0 }

# =============================================================================
# Antennas
# =============================================================================

# A repair that had to remove diodes leaves routes to them behind, so the
# block is routed again.
if {[repair_antennas_in_rows sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)]} {
    global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion
}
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
