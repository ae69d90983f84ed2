# =============================================================================
# pin_on_east_edge.tcl  Deliberate test bug: tx_valid pin on the east edge
# =============================================================================

set path build/parowan_ec/pnr/3_4_detail_place.odb
read_db $path
set block [ord::get_db_block]
set die [$block getDieArea]

# Same layer, size and height, flush with the east edge of the die
set term [$block findBTerm tx_valid]
set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top
$pin setPlacementStatus PLACED
puts "fault: tx_valid moved to x = [expr {([$die xMax] - $width) / 1000.0}] um on [$layer getName]"

# The new database replaces the file rather than writing through it, which
# may be a link into the build that the copy was made from.
write_db $path.new
file rename -force $path.new $path
