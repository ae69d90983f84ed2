# =============================================================================
# resize.tcl  Port buffers and electrical repair
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage 3_2_stitch.odb

lassign $::env(SIGNAL_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock met3-$top
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The test inputs are held by case analysis in this mode, which hides their
# nets from buffering and repair. They are freed while the nets are
# repaired, since scan_en fans out to every flop.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports

# Legalization lengthens some wires after this repair, so slew and load get
# a margin of 10% to stay within their limits after detailed placement.
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 10 -cap_margin 10

set_case_analysis 0 $test_ports
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

report_stage 3_3_resize
save_stage 3_3_resize.odb
