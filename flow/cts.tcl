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
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)

# Repeaters on long clock wires
# repair_clock_nets picks buf_6 and buf_8 repeaters, which cannot carry a
# detoured route within the clock-path limit, so every new repeater is
# swapped for the root buffer.
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set swapped 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {[$inst getMaster] ne $root_master} {
        $inst swapMaster $root_master
        incr swapped
    }
}
puts "cts: $swapped clock repeaters swapped for $::env(CTS_ROOT_BUFFER)"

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

# Clock nets over the slew target
# The builder's last branches drive up to 16 leaf buffers over 300 to 500
# um, whose inputs alone load a clkbuf_16 with 0.13 pF, and its branch and
# repeater nets span up to 400 um; routed, such nets run two to three times
# their span. A net over CTS_SLEW_TARGET is cut across the longer side of
# its loads' box, and the half away from the driver moves to a copy of the
# driver placed beside it on the same input net. Every path keeps its
# number of stages, and the input net gains one pin and no wire. The nets
# are estimated on the platform's clock layer with its resistance and
# capacitance per micron both raised by CTS_SLEW_DETOUR, which stands for a
# route that many times the estimated length, and the split goes on until
# no net is over or the rounds run out.
proc worst_slew {net} {
    set worst 0.0
    foreach term [$net getITerms] {
        set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc split_net {net} {
    set block [ord::get_db_block]
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
            continue
        }
        lassign [[$term getInst] getLocation] x y
        lappend loads [list $x $y $term]
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    if {[lindex [$driver getLocation] $axis] < [lindex $loads $half $axis]} {
        set moved [lrange $loads $half end]
    } else {
        set moved [lrange $loads 0 [expr {$half - 1}]]
    }

    set name clkbuf_split_[incr ::clock_splits]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $out
    foreach load $moved {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $out
    }
}

source $platform/setRC.tcl
# met3's resistance and capacitance per micron as the platform gives them
set detour $::env(CTS_SLEW_DETOUR)
set_layer_rc -layer met3 -capacitance [expr {2.14962e-4 * $detour}] -resistance [expr {1.567e-4 * $detour}]
set_wire_rc -clock -layer met3
set clock_splits 0
set most_rounds 8
for {set round 1} {$round <= $most_rounds} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach net [sta::find_all_clk_nets] {
        set driver {}
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
        }
        if {$driver eq {} || $loads < 2} continue
        if {![regexp {__(clkbuf|buf)_} [[$driver getMaster] getName]]} continue
        set slew [worst_slew $net]
        if {$slew > $::env(CTS_SLEW_TARGET)} { lappend over [list $net $slew] }
    }
    puts "cts: round $round, [llength $over] clock nets over $::env(CTS_SLEW_TARGET) ns"
    foreach entry $over {
        lassign $entry net slew
        puts [format "cts: %s split, %.3f ns" [$net getName] $slew]
        split_net $net
    }
    if {![llength $over]} break
}
puts "cts: $clock_splits clock nets split"
if {[llength $over]} { puts "cts: [llength $over] clock nets left over $::env(CTS_SLEW_TARGET) ns" }
source $platform/setRC.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

report_cts -out_file $::env(FLOW_RESULTS)/reports/4_1_cts.cts
save_stage 4_1_cts.odb
