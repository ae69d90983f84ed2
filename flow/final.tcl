# =============================================================================
# final.tcl  Final database, DEF, netlist and timing report
# =============================================================================

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 5_3_eco.odb

set final $::env(FLOW_FINAL)
file mkdir $final

# The database and DEF are written before extraction, which drops the
# router's patch shapes.
global_connect
check_placement -verbose
save_stage 6_final.odb
write_db  $final/parowan_ec.odb
write_def $final/parowan_ec.def
write_verilog $final/parowan_ec.v

# =============================================================================
# Timing on extracted parasitics
# =============================================================================

source [file dirname [info script]]/cut_rc.tcl
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/6_final.spef
read_spef  $::env(FLOW_RESULTS)/6_final.spef
report_stage 6_final extracted
