# =============================================================================
# weak_clock_leaf.tcl  Deliberate test bug: a clock leaf buffer at size 1
# =============================================================================

set path build/parowan_ec/pnr/6_final.odb
read_db $path
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driving cell"
}

# Back from the port through buffers to its register, then to the leaf
set inst [[driver [[$block findBTerm tx_ready] getNet]] getInst]
while {[$inst findITerm CLK] eq "NULL"} {
    set inst [[driver [[$inst findITerm A] getNet]] getInst]
}
set leaf_net [[$inst findITerm CLK] getNet]
set leaf [[driver $leaf_net] getInst]
set was [[$leaf getMaster] getName]
$leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
puts "fault: [$leaf getName] changed from $was to sky130_fd_sc_hd__clkbuf_1,\
      [expr {[llength [$leaf_net getITerms]] - 1}] pins on [$leaf_net getName]"

# The new database replaces the file rather than writing through it, which
# may be a link into the build that the copy was made from.
write_db $path.new
file rename -force $path.new $path
