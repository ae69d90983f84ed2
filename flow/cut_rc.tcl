# =============================================================================
# cut_rc.tcl  Resistance of the cut layers for extraction
# =============================================================================

# The platform's technology LEF gives the routing layers their sheet
# resistance but no cut layer a resistance, so an extraction from it counts
# every via at 0 ohm. These are the cut resistances of the kit's own
# technology LEF for sky130_fd_sc_hd (nominal), in ohm a cut, which the
# sign-off extraction sets too.
set ::cut_resistances {mcon 9.30 via 4.50 via2 3.41 via3 3.41 via4 0.38}

proc set_cut_resistances {} {
    set tech [ord::get_db_tech]
    dict for {name ohms} $::cut_resistances {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "cut_rc: no layer $name in the technology" }
        $layer setResistance $ohms
    }
}
