# =============================================================================
# detail_place.tcl  Legalization and placement checks
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage 3_3_resize.odb

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 3_4_detail_place
save_stage 3_4_detail_place.odb
