# =============================================================================
# eco_extract.tcl  Parasitics of a routed database for the ECO stage
# =============================================================================

# Extraction drops the router's patch shapes from the wires in memory, so it
# runs in a session of its own and only its SPEF goes on to the repair.
# ECO_EXTRACT_RULES names the corner's rules: the kit's maximum rules for
# the slow corner and its minimum rules for the fast one, with the kit's cut
# resistances, as the hand-off views and the sign-off extraction take them.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/cut_rc.tcl

set ::clock_tree_built 1
open_stage $::env(ECO_EXTRACT_ODB)

set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_EXTRACT_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
