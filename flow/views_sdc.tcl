# =============================================================================
# views_sdc.tcl  Functional-mode constraints as handed off
# =============================================================================

# All corners are loaded, so that the port budgets' reference register is
# the one nearest the mean arrival at every corner.
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
    foreach file $::env(VIEWS_LIBERTY_$corner) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(VIEWS_ODB)
foreach corner $::env(VIEWS_CORNERS) {
    read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUT)
