# =============================================================================
# patch.tcl  Metal-only ECO on the routed database
# =============================================================================

# The detailed router's NS Metal markers where its met4 jogs meet the rotated
# SRAMs' pins get metal patches (patches.tcl). Nothing else changes: no cell
# moves and no net is routed again. An ECO that repaired slew and hold on
# extracted parasitics and routed the changed nets again was tried (run 17):
# on this block the global router found no room beside the finished wires,
# the new nets took detours of up to eight times their length, and setup
# fell from +0.123 to -3.6 ns.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/patches.tcl

read_db $::env(FLOW_RESULTS)/5_2_detail_route.odb

set reports $::env(FLOW_RESULTS)/reports
set drc     $reports/5_2_route_drc.rpt
lassign [patch_macro_pin_overlaps $drc] patched unplaced
set markers [llength [read_route_markers $drc]]

set out [open $reports/5_3_patch.rpt w]
puts $out "route_markers      $markers"
puts $out "patched            $patched"
puts $out "ns_metal_unplaced  $unplaced"
puts $out "markers_left       [expr {$markers - $patched}]"
close $out
puts [exec cat $reports/5_3_patch.rpt]

save_stage 5_3_patch.odb
