# =============================================================================
# eco_repair.tcl  Repair on the routed database, with extracted parasitics
# =============================================================================

# The repairs after global routing work on the router's estimate, and sign-off
# reads the extracted wires: slew, capacitance and hold misses left by the
# estimate are repaired here, in the first of the ECO stage's two sessions.
# The second (eco_route.tcl) legalizes and routes again the nets whose cells
# are new, resized or moved, and the detailed router's iterations also repair
# the violations left by the detailed-route stage.

source [file dirname [file normalize [info script]]]/eco_common.tcl
eco_open 5_2_detail_route.odb

read_extracted 5_2_detail_route.odb before
puts [format "eco: before repair, %d slew and capacitance violators, hold %.3f ns at ff" \
    [violators before] [sta::worst_slack -corner ff -min]]

# =============================================================================
# Repair
# =============================================================================

# The fill holds the decap cells too, which remove_fillers leaves in place
# (their class is CORE), so every cell of the fill list is removed.
proc remove_fill {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "eco: removed $removed fill and decap cells"
}

remove_fill
# The detailed-route stage's NS Metal markers at the SRAM pins are patched
# first, so that the router's iterations go to the other violations. A net
# that is routed again below loses its patches with its wires.
patch_macro_pin_overlaps $reports/5_2_route_drc.rpt
write_cell_states [cell_states] $::env(FLOW_RESULTS)/5_3_eco_cells.txt

# Electrical repair with the test inputs free, as at placement, and hold
# repair with scan_en free, so that the shift paths are repaired too.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 $test_ports
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

# The repaired database is saved, so that legalization and routing can start
# again from it.
save_stage 5_3_eco_repair.odb
