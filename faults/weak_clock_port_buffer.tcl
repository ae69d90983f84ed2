# =============================================================================
# weak_clock_port_buffer.tcl  Deliberate test bug: clk port buffer at size 1
# =============================================================================

set path build/parowan_ec/pnr/6_final.odb
read_db $path
set block [ord::get_db_block]

# The buffer on the clk pin's own net, which drives the route to the root
set buffer {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
    }
}
if {$buffer eq {}} { error "fault: no clock buffer on the net of the clk pin" }

set was [[$buffer getMaster] getName]
$buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set out [[$buffer findITerm X] getNet]
puts "fault: [$buffer getName] changed from $was to sky130_fd_sc_hd__clkbuf_1,\
      [expr {[llength [$out getITerms]] - 1}] pins on [$out getName]"

# The new database replaces the file rather than writing through it, which
# may be a link into the build that the copy was made from.
write_db $path.new
file rename -force $path.new $path
