# =============================================================================
# eco_extract.tcl  Parasitics of a routed database for the ECO stage
# =============================================================================

# Extraction drops the router's patch shapes from the wires in memory, so it
# runs in a session of its own and only its SPEF goes on to the repair.

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage $::env(ECO_EXTRACT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
