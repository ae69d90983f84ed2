# =============================================================================
# common.tcl  Views, corners and stage reports of the flow
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
set views    $::env(FLOW_VIEWS)
set results  $::env(FLOW_RESULTS)
set sram     sky130_sram_1kbyte_1rw1r_32x256_8

file mkdir $results/reports

# =============================================================================
# Views
# =============================================================================

proc read_physical {} {
    global platform views sram
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $views/patched/$sram.lef
}

# The SRAM has a typical view only, which stands in at both corners.
proc read_corners {} {
    global views sram
    define_corners ss ff
    read_liberty -corner ss $views/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner ss $views/patched/${sram}_TT_1p8V_25C.lib
    read_liberty -corner ff $views/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner ff $views/patched/${sram}_TT_1p8V_25C.lib
}

proc read_constraints {} {
    global platform
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl

    # Probe cells carry shapes on every layer, and the lpflow cells belong to
    # other supplies. The platform bars both.
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
}

proc open_stage {odb} {
    read_corners
    read_db $::env(FLOW_RESULTS)/$odb
    read_constraints
}

proc save_stage {odb} {
    write_db $::env(FLOW_RESULTS)/$odb
}

# =============================================================================
# Floorplan queries
# =============================================================================

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The band between the macro rows, in microns
proc band {} {
    set core [[ord::get_db_block] getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set low  [$core yMin]
    set high [$core yMax]
    foreach inst [macros] {
        set box [$inst getBBox]
        if {[$box yMax] < $middle} { set low  [expr {max($low, [$box yMax])}] }
        if {[$box yMin] > $middle} { set high [expr {min($high, [$box yMin])}] }
    }
    return [list [um [$core xMin]] [um $low] [um [$core xMax]] [um $high]]
}

proc is_filler {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$master isFiller]}]
}

# Standard-cell area, all of it or the part whose centre lies in a box
proc cell_area {{box {}}} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_filler $master]} continue
        if {$box ne {}} {
            if {![$inst isPlaced]} continue
            lassign $box x0 y0 x1 y1
            set bbox [$inst getBBox]
            set x [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
            set y [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
            if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [macros] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# Row area inside a box, which leaves out halos and blockages
proc row_area {box} {
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set r [$row getBBox]
        set w [expr {min($x1, [um [$r xMax]]) - max($x0, [um [$r xMin]])}]
        set h [expr {min($y1, [um [$r yMax]]) - max($y0, [um [$r yMin]])}]
        if {$w > 0 && $h > 0} { set area [expr {$area + $w * $h}] }
    }
    return $area
}

# =============================================================================
# Stage report
# =============================================================================

proc report_stage {stage {parasitics placement}} {
    set file $::env(FLOW_RESULTS)/reports/$stage.rpt
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set free [expr {$core_area - [macro_area]}]
    set cells [cell_area]
    set instances 0
    foreach inst [$block getInsts] {
        if {![is_filler [$inst getMaster]] && ![[$inst getMaster] isBlock]} { incr instances }
    }

    set out [open $file w]
    puts $out "stage              $stage"
    puts $out [format "core               %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
    puts $out [format "cells              %d" $instances]
    puts $out [format "cell_area_um2      %.0f" $cells]
    puts $out [format "utilization_pct    %.2f" [expr {100.0 * $cells / $free}]]

    set box [band]
    set rows [row_area $box]
    set placed 1
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} { set placed 0; break }
    }
    if {$placed && $rows > 0} {
        puts $out [format "band_density_pct   %.2f" [expr {100.0 * [cell_area $box] / $rows}]]
    } else {
        puts $out "band_density_pct   none, cells not placed"
    }

    if {$parasitics ne "extracted" && [llength [$block getRows]] && $placed} {
        estimate_parasitics -$parasitics
    }
    set setup_wns [sta::worst_slack -corner ss -max]
    set setup_tns [sta::total_negative_slack -corner ss -max]
    set hold_wns  [sta::worst_slack -corner ff -min]
    set hold_tns  [sta::total_negative_slack -corner ff -min]
    puts $out [format "setup_wns_ss_ns    %.3f" $setup_wns]
    puts $out [format "setup_tns_ss_ns    %.3f" $setup_tns]
    puts $out [format "hold_wns_ff_ns     %.3f" $hold_wns]
    puts $out [format "hold_tns_ff_ns     %.3f" $hold_tns]
    close $out

    # Worst paths
    set paths $::env(FLOW_RESULTS)/reports/$stage.paths
    report_checks -scenes ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $paths
    report_checks -scenes ff -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 >> $paths
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

    puts [exec cat $file]
}
