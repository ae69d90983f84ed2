# =============================================================================
# netlist.tcl  Flat Verilog netlist of a placed database
# =============================================================================

read_db $::env(SCAN_SHIFT_ODB)

set block [ord::get_db_block]
if {[$block getName] ne "parowan_ec"} {
    error "the database holds [$block getName], not parowan_ec"
}
if {[[ord::get_db] hasHierarchy]} {
    error "the database is hierarchical, and the scan shift check reads a flat netlist"
}

# Taps, fill and decap cells have no signal pin and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_SHIFT_NETLIST)
puts "netlist: [llength [$block getInsts]] instances, [llength $physical] physical-only masters left out"
