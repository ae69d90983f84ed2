# =============================================================================
# cut_scan_link.tcl  Deliberate test bug: scan chain 3 cut before its end
# =============================================================================

set path build/parowan_ec/final/parowan_ec.odb
read_db $path
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driving cell"
}

# Back from the port through buffers to the last flop of the chain
set inst [[driver [[$block findBTerm {scan_out[3]}] getNet]] getInst]
while {[$inst findITerm SCD] eq "NULL"} {
    set inst [[driver [[$inst findITerm A] getNet]] getInst]
}
[$inst findITerm SCD] disconnect
puts "fault: SCD of [$inst getName] left open"

# The new database replaces the file rather than writing through it, which
# may be a link into the build that the copy was made from.
write_db $path.new
file rename -force $path.new $path
