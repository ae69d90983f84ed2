# =============================================================================
# scan.tcl  Scan flop swap
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage 2_3_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

# Every flop takes its scan twin, the same cell with an SCD/SCE input mux.
# The new instance keeps the name and the connections, and its scan data
# input stays open until the chains are stitched after global placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> base]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        lappend kept $name
        continue
    }
    set inst_name [$inst getName]
    $inst rename ${inst_name}__unscanned
    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} { [$scan findITerm [[$term getMTerm] getName]] connect $net }
    }
    [$scan findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped flops swapped"
if {[llength $kept]} {
    error "scan: no scan twin for [lsort -unique $kept]"
}

global_connect

report_stage 2_4_scan
save_stage 2_4_scan.odb
