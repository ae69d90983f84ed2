# =============================================================================
# eco_extract.tcl  Parasitics of the routed database for the ECO stage
# =============================================================================

# Extraction drops the router's patches from the wires in memory, so it runs
# in a session of its own and only its SPEF files go on to the repair.
# Each corner is extracted with its own rules: max RC at the slow corner and
# min RC at the fast one.

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage $::env(ECO_EXTRACT_ODB)

foreach corner {ss ff} {
    extract_parasitics -ext_model_file $::env(ECO_RULES_[string toupper $corner])
    write_spef $::env(FLOW_RESULTS)/$::env(ECO_EXTRACT_TAG)_$corner.spef
}
