# =============================================================================
# views_spef.tcl  Parasitics of the block at one corner
# =============================================================================

set corner $::env(VIEWS_CORNER)
foreach file $::env(VIEWS_LIBERTY_$corner) {
    read_liberty $file
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

if {$::env(VIEWS_PARASITICS) eq "placement"} {
    # Early views only, so the platform's layer RC stands in at every corner
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(VIEWS_OUT)
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {!$routed} {
        error "views_spef: [file tail $::env(VIEWS_ODB)] has no routed net; VIEWS_PARASITICS=placement gives early views"
    }
    source [file dirname [info script]]/cut_rc.tcl
    set_cut_resistances
    extract_parasitics -ext_model_file $::env(VIEWS_RULES_$corner)
    write_spef $::env(VIEWS_OUT)
}
