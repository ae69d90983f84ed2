# =============================================================================
# stitch.tcl  Scan chains stitched by location
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage 3_1_global_place.odb

set block [ord::get_db_block]

# =============================================================================
# Netlist walks
# =============================================================================

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return $term }
    }
    return NULL
}

# Removes a net that drives nothing, with its driving buffer or tie, and
# then the buffer's input net if that is left unloaded in turn.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    set terms [$net getITerms]
    if {[llength $terms] > 1} return
    if {[llength $terms] == 1} {
        set inst [[lindex $terms 0] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(conb|buf|clkbuf)_} $master]} return
        set input NULL
        set used 0
        if {[string match *conb* $master]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} { set used 1 }
            }
        } else {
            set input [[$inst findITerm A] getNet]
        }
        if {$used} {
            [lindex $terms 0] disconnect
        } else {
            odb::dbInst_destroy $inst
        }
        if {$input ne "NULL"} { remove_unloaded $input }
    }
    odb::dbNet_destroy $net
}

proc is_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

# The source of a net through buffers and inverters, as the driving term
proc source_of {net} {
    while 1 {
        set term [driver $net]
        if {$term eq "NULL" || [string match *dbBTerm* $term]} { return $term }
        set master [[$term getInst] getMaster]
        if {![regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)} [$master getName]]} { return $term }
        set net [[[$term getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return $term }
    }
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        if {$net eq "NULL"} { return "" }
        set term [source_of $net]
        if {$term eq "NULL"} { return "" }
        if {[string match *dbBTerm* $term]} { return [$term getName] }
        set gate [$term getInst]
        if {![string match *dlclkp* [[$gate getMaster] getName]]} { return "" }
        set net [[$gate findITerm CLK] getNet]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# =============================================================================
# Flops by domain and synchronizer pairs
# =============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set port [clock_port $inst]
    if {$port ni {clk ring_clk}} {
        error "stitch: [$inst getName] is clocked from '$port', not from clk or ring_clk"
    }
    set domain($inst) $port
    lappend flops $inst
}

# A synchronizer's first stage takes a foreign or constant signal on D, or
# carries the RTL's name for it, and feeds one flop of its own domain and
# nothing else. That second stage follows it in the chain, so the first
# stage still feeds one flop only and never ends a chain. Flops that take
# held data from the other domain feed logic and are left alone.
set first_stages 0
foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    set term [expr {$net eq "NULL" ? "NULL" : [source_of $net]}]
    set foreign 0
    if {$term ne "NULL" && ![string match *dbBTerm* $term]} {
        set from [$term getInst]
        if {[string match *conb* [[$from getMaster] getName]]} { set foreign 1 }
        if {[is_flop $from] && $domain($from) ne $domain($inst)} { set foreign 1 }
    }
    if {!$foreign && ![string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} continue
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]]} continue
    foreach term [$output getITerms] {
        set next [$term getInst]
        if {[[$term getMTerm] getName] ne "D" || ![is_flop $next] || $domain($next) ne $domain($inst)} continue
        set follower($inst) $next
        set followed($next) $inst
        incr first_stages
    }
}
puts "stitch: [llength $flops] flops, $first_stages synchronizer first stages"

# Units of one flop, or of a synchronizer pair, by domain
foreach inst $flops {
    if {[info exists followed($inst)]} continue
    set unit [list $inst]
    if {[info exists follower($inst)]} { lappend unit $follower($inst) }
    lappend units($domain($inst)) [list {*}[centre $inst] $unit]
}

# =============================================================================
# Chain order
# =============================================================================

# Each domain's flops are walked strip by strip from west to east. Strips
# lie between the macros' vertical edges, so that the flops of a strip that
# stand above or below the band all sit in one channel. A strip is walked in
# vertical stripes, up and down in turn, so that no link between two flops
# crosses a macro, and the walk is then cut into chains of equal length.
# Stripes across the whole width linked the two channels of a row over the
# macros.
proc order {units chains stripe edges} {
    set walk {}
    set up 1
    set bounds [list -1e9 {*}$edges 1e9]
    for {set i 0} {$i < [llength $bounds] - 1} {incr i} {
        set low  [lindex $bounds $i]
        set high [lindex $bounds [expr {$i + 1}]]
        set strip {}
        foreach unit $units {
            if {[lindex $unit 0] >= $low && [lindex $unit 0] < $high} { lappend strip $unit }
        }
        if {$strip eq {}} continue
        set strip [lsort -real -index 0 $strip]
        set west  [lindex $strip 0 0]
        set east  [lindex $strip end 0]
        set count [expr {max(1, round(($east - $west) / $stripe))}]
        set width [expr {($east - $west) / $count + 1e-3}]
        for {set s 0} {$s < $count} {incr s} { set columns($s) {} }
        foreach unit $strip {
            set s [expr {min($count - 1, int(([lindex $unit 0] - $west) / $width))}]
            lappend columns($s) $unit
        }
        for {set s 0} {$s < $count} {incr s} {
            set column [lsort -real -index 1 $columns($s)]
            if {!$up} { set column [lreverse $column] }
            set up [expr {!$up}]
            lappend walk {*}$column
        }
    }
    set total [llength $walk]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops {}
        foreach unit [lrange $walk [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]] {
            lappend flops {*}[lindex $unit 2]
        }
        lappend result $flops
    }
    return $result
}

set edges {}
foreach inst [macros] {
    lappend edges [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
}
set edges  [lsort -real -unique $edges]
set stripe 40.0
set ring   $::env(SCAN_RING_CHAIN)
set chains [order $units(clk) [expr {$::env(SCAN_CHAINS) - 1}] $stripe $edges]
set chains [linsert $chains $ring {*}[order $units(ring_clk) 1 $stripe $edges]]

# =============================================================================
# Stitching
# =============================================================================

proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    global block
    set term [$inst findITerm Q]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]__scan_q]
        $term connect $net
    }
    return $net
}

set report [open $::env(FLOW_RESULTS)/reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set walk [lindex $chains $chain]
    set net [port_net scan_in\[$chain\]]
    foreach inst $walk {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # The RTL ties each scan output low, and the chain's last flop takes over.
    # The tie and its port buffer are removed with their nets, since a net
    # left with the port's name gives the written netlist a second driver.
    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        remove_unloaded $old
    }
    $port connect $net

    set clock $domain([lindex $walk 0])
    puts $report [format "chain %d  %-8s %6d flops  first %s  last %s" \
        $chain $clock [llength $walk] [[lindex $walk 0] getName] [[lindex $walk end] getName]]
}
close $report
puts [exec cat $::env(FLOW_RESULTS)/reports/scan_chains.txt]

report_stage 3_2_stitch
save_stage 3_2_stitch.odb
