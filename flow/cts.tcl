# =============================================================================
# cts.tcl  Clock tree synthesis
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage 3_4_detail_place.odb

lassign $::env(SIGNAL_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock met3-$top
set_wire_rc -clock -layer met4
set_wire_rc -signal -layer met2

# The tree is built with both test inputs free, so that the clock gates'
# test enables do not stop the gated branches from being traced.
unset_case_analysis [get_ports {test_mode scan_en}]

# Each line's clock gate is a sink of the root tree and drives a tree of its
# own below it. Level balancing keeps the gated flops level with the free
# ones.
# SRAM clock pins
# The builder gives macros a tree of their own and delays it to the
# registers' latency by its own estimate, which left the SRAMs 2 ns behind
# their port registers. The SRAM clock pins are taken off the clock before
# the tree is built and joined to the nearest leaf of the register tree
# after it.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [macros] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getName] ni {clk ring_clk}} continue
        lappend sram_clocks $term [$net getName]
        $term disconnect
    }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the clock"

repair_clock_inverters
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -tree_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -balance_levels \
    -obstruction_aware \
    -repair_clock_nets

# The net at the root of a clock net's tree: buffers and inverters are
# followed back to the port or to the first other driver.
proc tree_root {net} {
    while 1 {
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq {} || ![regexp {__(clkbuf|buf|clkinv|inv)_} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Each SRAM clock pin joins the leaf net, of the tree that its clock had,
# whose buffer lies nearest to it. The tree is found from the leaf's root,
# since a name pattern for clk also matched the ring_clk leaves and put a
# coefficient SRAM of line 2 on ring_clk.
foreach {term name} $sram_clocks {
    set box  [$term getBBox]
    set px   [expr {([$box xMin] + [$box xMax]) / 2}]
    set py   [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set least 1e18
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || [tree_root $out] ne $name} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $least} { set least $distance; set best $out }
    }
    if {$best eq {}} { error "cts: no leaf of $name for [[$term getInst] getName]/[[$term getMTerm] getName]" }
    $term connect $best
    puts [format "cts: %s/%s on %s, %.0f um" [[$term getInst] getName] [[$term getMTerm] getName] [$best getName] [um $least]]
}

# Clock ports
# The tree's root lies near the middle of the block, about 1 mm from the
# west pins, which a port's driver cannot carry within the slew limit. A
# root buffer goes beside each clock pin, and the long wire behind it is
# buffered again.
set block [ord::get_db_block]
foreach port {clk ring_clk} {
    set pin  [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {[um [$pin xMax]] + 15.0}]
    set y [expr {[um [expr {([$pin yMin] + [$pin yMax]) / 2}]]}]
    if {[$pin yMax] > [[$block getCoreArea] yMax]} {
        set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set y [expr {[um [$pin yMin]] - 15.0}]
    }
    insert_buffer -net $port -buffer_cell $::env(CTS_ROOT_BUFFER) -location [list $x $y] \
        -buffer_name ${port}_port_buffer -net_name ${port}_port
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)

# Registers on upper tree nets
# The builder leaves about one register at each branch of the upper tree,
# on a net that also drives a dozen leaf buffers, and those registers saw
# up to 230 ps of slew at tt. Each one moves to the nearest leaf net of its
# own tree, which also puts it level with the other registers.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set out [[$inst findITerm X] getNet]
        lappend leaves [list $out [tree_root $out] {*}[$inst getLocation]]
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {[regexp {__(clkbuf|buf|clkinv|inv|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]} continue
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    set on_leaf 0
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match clkbuf_leaf_* [[$driver getInst] getName]]} { set on_leaf 1 }
    }
    if {$on_leaf} continue
    set root [tree_root $net]
    lassign [$inst getLocation] x y
    set best {}
    set least 1e18
    foreach leaf $leaves {
        lassign $leaf out leaf_root lx ly
        if {$leaf_root ne $root} continue
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $least} { set least $distance; set best $out }
    }
    if {$best eq {}} continue
    $term disconnect
    $term connect $best
    incr moved
    puts [format "cts: %s from %s to %s, %.0f um" [$inst getName] [$net getName] [$best getName] [um $least]]
}
puts "cts: $moved registers moved from upper tree nets to leaf nets"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

report_cts -out_file $::env(FLOW_RESULTS)/reports/4_1_cts.cts
save_stage 4_1_cts.odb
