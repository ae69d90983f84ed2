# =============================================================================
# report_clocks.tcl  Clock latency, skew and slew at one mode and corner
# =============================================================================

foreach name {CLOCKS_ODB CLOCKS_MODE CLOCKS_SDC CLOCKS_CORNER CLOCKS_LIBERTY CLOCKS_REPORT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "report_clocks: $name is not set"
    }
}
set mode   $::env(CLOCKS_MODE)
set corner $::env(CLOCKS_CORNER)
set report $::env(CLOCKS_REPORT)
set spef   [expr {[info exists ::env(CLOCKS_SPEF)] ? $::env(CLOCKS_SPEF) : ""}]

# Sign-off's bars for a block with macros. A register on a port path may
# stand 3% of the period or 500 ps from the mean, whichever is looser, and
# clock pins may see 150 ps of slew at the typical corner.
set skew_share     0.03
set skew_floor     0.500
set typical_slew   0.150
set typical_corner tt

# =============================================================================
# Design and constraints
# =============================================================================

foreach file $::env(CLOCKS_LIBERTY) {
    read_liberty $file
}
read_db $::env(CLOCKS_ODB)

if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from [file tail $spef]"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# With the tree flag set, the SDC propagates the clocks and counts the port
# budgets from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CLOCKS_SDC)

set constraints [file rootname $report].sdc
write_sdc -no_timestamp $constraints
report_worst_slack -max -digits 3

# =============================================================================
# Report lines
# =============================================================================

set lines    {}
set failures 0

proc say {text} {
    lappend ::lines $text
    puts $text
}

# A failed item is also printed as CHECK/CLOCK in the item column that the
# sign-off steps match against signoff/pending.
proc verdict {item pass text} {
    say [format "%-4s %-34s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
    if {$pass} return
    incr ::failures
    puts [format "FAIL  %-24s %s" [join [lrange [split $item /] 0 1] /] $item]
}

# A figure that cannot be computed fails its item and the run.
proc unknown {item reason} {
    verdict $item 0 "cannot be computed: $reason"
}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# =============================================================================
# Clock arrival at register clock pins
# =============================================================================

# The edge that the register samples on, taken from its setup check, or from
# its clock-to-output arc where it has no check.
proc active_edge {pin} {
    set found ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role ni {setup "Reg Clk to Q" "Latch En to Q"}} continue
        set found [[lindex [$edge timing_arcs] 0] from_edge_name]
        if {$role eq "setup"} break
    }
    $edges finish
    return $found
}

# {clock {early late ideal}} at the active edge, in ns from the clock's own
# edge. The source edge is read from each path's tag, so that a clock that
# arrives inverted is measured from the edge that launched it.
proc arrival {pin} {
    set edge [active_edge $pin]
    if {$edge eq ""} { return {} }
    set found {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} {
                error "report_clocks: unread path tag '[$path tag]' at [get_full_name $pin]"
            }
            set clock [sta::find_clock $name]
            set time [ns [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]]
            if {![dict exists $found $name]} {
                dict set found $name [list $time $time [expr {$kind eq "ideal"}]]
            }
            lassign [dict get $found $name] early late ideal
            if {$side eq "min"} { set early [expr {min($early, $time)}] }
            if {$side eq "max"} { set late  [expr {max($late, $time)}] }
            dict set found $name [list $early $late $ideal]
        }
        $paths finish
    }
    return $found
}

set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend macros [$master getName] }
    }
}

# {clocks slew macro} of a clock pin
proc clock_pin {pin} {
    return [list [arrival $pin] [get_property $pin slew_max] [expr {[[[$pin instance] cell] name] in $::macros}]]
}

# Every register clock pin that a clock reaches
set registers {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set entry [clock_pin $pin]
    if {![dict size [lindex $entry 0]]} {
        incr unclocked
        continue
    }
    dict set registers [get_full_name $pin] $entry
}

# =============================================================================
# Registers on port paths
# =============================================================================

# A port path is one that an input or output delay times against a clock.
# Bounds set with set_max_delay -ignore_clock_latency are left out, because
# clock latency does not enter them.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}

# The path counts are limits of the search. A search that reaches one could
# have missed a register, so it stops the run.
set most_ends  1000000
set most_paths 1000

set on_ports {}
set ends [find_timing_paths -from $inputs -path_delay min_max -group_path_count $most_ends \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $ends] >= $most_ends} { error "report_clocks: more than $most_ends input paths" }
foreach end $ends {
    if {![$end is_check] || [$end is_path_delay]} continue
    set pin [get_property $end endpoint_clock_pin]
    if {![dict exists $registers [get_full_name $pin]]} {
        dict set registers [get_full_name $pin] [clock_pin $pin]
    }
    dict lappend on_ports [get_name [get_property $end endpoint_clock]] [get_full_name $pin]
}

set ends [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count $most_ends \
              -endpoint_path_count $most_paths -unique_paths_to_endpoint]
set per_port {}
foreach end $ends {
    dict incr per_port "[get_full_name [$end pin]] [$end min_max]"
    if {![$end is_output_delay] || [$end is_path_delay]} continue
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    set clock [get_name [get_property $end startpoint_clock]]
    set iterator [[$start instance] pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[dict exists $registers [get_full_name $pin]]} {
            dict lappend on_ports $clock [get_full_name $pin]
        }
    }
    $iterator finish
}
dict for {port count} $per_port {
    if {$count >= $most_paths} { error "report_clocks: $most_paths paths or more end at $port" }
}

# =============================================================================
# Latency and skew by clock
# =============================================================================

say ""
say "Clocks at $corner in $mode mode, [file tail $::env(CLOCKS_ODB)], parasitics $parasitics"
say ""
say "Latency at the registers on port paths, against the mean over all registers, in ns"
say ""
say [format "%-10s %9s %7s %7s %7s %7s %9s %7s %7s" \
    clock registers macros min mean max skew deviation bar]

set checks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set item "port_skew/$name/$mode/$corner"
    if {![$clock is_propagated]} {
        unknown $item "$name is ideal, not propagated"
        continue
    }
    if {[info commands mean_clock_arrival] eq ""} {
        unknown $item "the SDC does not source the sign-off's sdc.tcl"
        continue
    }
    if {![dict exists $on_ports $name]} {
        unknown $item "no register on a port path of $name"
        continue
    }
    set mean [mean_clock_arrival $name]
    if {$mean <= 0.0} {
        unknown $item "the mean arrival of $name is $mean"
        continue
    }
    set period [ns [$clock period]]
    set bar [expr {max($skew_share * $period, $skew_floor)}]

    # Each register stands at the centre of its early and late latency, as
    # the registers do in the mean that the port budgets count from.
    set centres {}
    set earliest ""
    set latest ""
    set worst 0.0
    set worst_pin ""
    set macro_count 0
    foreach pin [lsort -unique [dict get $on_ports $name]] {
        if {![dict exists $registers $pin]} {
            unknown $item "$pin has no clock arrival"
            continue
        }
        lassign [dict get $registers $pin] clocks slew macro
        if {![dict exists $clocks $name] || [dict size $clocks] != 1} {
            unknown $item "$pin is reached by [join [dict keys $clocks] {, }], not by $name alone"
            continue
        }
        lassign [dict get $clocks $name] early late ideal
        if {$ideal} {
            unknown $item "$pin sees an ideal clock"
            continue
        }
        incr macro_count $macro
        set centre [expr {($early + $late) / 2.0}]
        lappend centres $centre
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
        set latest   [expr {$latest eq "" ? $late : max($latest, $late)}]
        set offset [expr {abs($centre - $mean)}]
        if {$offset >= $worst} {
            set worst $offset
            set worst_pin $pin
        }
    }
    if {![llength $centres]} continue
    set skew [expr {[tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres]}]
    say [format "%-10s %9d %7d %7.3f %7.3f %7.3f %7.3f %9.3f %7.3f" \
        $name [llength $centres] $macro_count $earliest $mean $latest $skew $worst $bar]
    lappend checks [list $item [expr {$worst <= $bar}] \
        [format "%.3f ns from the mean at %s, bar %.3f ns" $worst $worst_pin $bar]]
}
say ""
foreach check $checks {
    verdict {*}$check
}

# =============================================================================
# Clock-pin slew
# =============================================================================

# The SDC's own limits as OpenSTA read them, for the whole design or for
# the clock paths of single clocks
set slew_limits {}
set clock_path_limits {}
set design_limit ""
set file [open $constraints]
while {[gets $file line] >= 0} {
    if {![string match {set_max_transition *} $line] || [string match {*-data_path*} $line]} continue
    set value [lsearch -inline -regexp [split $line] {^[0-9.]+$}]
    if {$value eq ""} { error "report_clocks: no limit found in '$line'" }
    if {[regexp {get_clocks \{?([^\]\}]+)} $line -> names]} {
        foreach name $names {
            dict set slew_limits $name $value
            if {![string match {*-clock_path*} $line]} continue
            set limit $value
            if {[dict exists $clock_path_limits $name]} {
                set limit [expr {min($limit, [dict get $clock_path_limits $name])}]
            }
            dict set clock_path_limits $name $limit
        }
    } elseif {[string match {*current_design*} $line]} {
        set design_limit [expr {$design_limit eq "" ? $value : min($design_limit, $value)}]
    }
}
close $file

say ""
say "Slew at every register clock pin, in ns"
say ""
say [format "%-10s %9s %7s %7s %7s" clock pins worst limit over]

set checks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set item "clock_slew/$name/$mode/$corner"
    set limit $design_limit
    if {[dict exists $slew_limits $name]} {
        set limit [expr {$limit eq "" ? [dict get $slew_limits $name] : min($limit, [dict get $slew_limits $name])}]
    }
    if {$limit eq ""} {
        unknown $item "the SDC sets no max_transition"
        continue
    }
    set pins 0
    set worst 0.0
    set over 0
    set over_typical 0
    dict for {pin entry} $registers {
        lassign $entry clocks slew macro
        if {![dict exists $clocks $name]} continue
        if {![string is double -strict $slew]} {
            unknown $item "no slew at $pin"
            continue
        }
        incr pins
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} { incr over }
        if {$slew > $typical_slew} { incr over_typical }
    }
    if {!$pins} {
        unknown $item "$name reaches no register clock pin"
        continue
    }
    say [format "%-10s %9d %7.3f %7.3f %7d" $name $pins $worst $limit $over]
    lappend checks [list $item [expr {$over == 0}] \
        [format "worst %.3f ns, %d of %d pins over the SDC's %.3f ns" $worst $over $pins $limit]]
    if {$corner eq $typical_corner} {
        lappend checks [list "clock_slew_typical/$name/$mode" [expr {$over_typical == 0}] \
            [format "worst %.3f ns, %d of %d pins over %.3f ns" $worst $over_typical $pins $typical_slew]]
    }
}
if {$unclocked} {
    say "$unclocked register clock pins see no clock in this mode"
}
say ""
foreach check $checks {
    verdict {*}$check
}

# =============================================================================
# Clock network slew
# =============================================================================

# OpenSTA holds the pins inside a clock tree to the design's limit only, not
# to a -clock_path limit, so the report traces each clock from its source to
# the clock pins of its sinks and holds every pin on the way to that limit.

# {stage pins} of a load pin on a clock net: its kind, and the output pins
# that carry the clock on
proc network_stage {pin} {
    if {[$pin is_top_level_port]} {
        return [list [expr {[$pin is_load] ? "output_port" : "unclassified"}] {}]
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL" || ![$pin is_load]} {
        return {unclassified {}}
    }
    set master [$cell name]
    set port [$pin liberty_port]
    set term [$port name]
    if {[get_property $port is_register_clock]} {
        return [list [expr {$master in $::macros ? "macro" : "register"}] {}]
    }
    if {[$cell is_buffer]} {
        set stage buffer
    } elseif {[$cell is_inverter]} {
        set stage inverter
    } elseif {[regexp {__s?dlclkp_} $master] && $term eq "CLK"} {
        set stage gate
    } elseif {[regexp {__mux2i?_} $master] && $term in {A0 A1}} {
        set stage mux
    } elseif {[regexp {__diode_} $master]} {
        return {diode {}}
    } else {
        return {unclassified {}}
    }
    set outputs {}
    set iterator [[$pin instance] pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[get_property $other direction] eq "output"} { lappend outputs $other }
    }
    $iterator finish
    return [list $stage $outputs]
}

proc db_net_name {pin} {
    if {[$pin is_top_level_port]} {
        set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
    } else {
        set net [[sta::sta_to_db_pin $pin] getNet]
    }
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Each clock's pins as {pin {stage cell slew}}, traced from its sources
set network {}
set traced_nets {}
foreach clock [all_clocks] {
    set pins {}
    set drivers {}
    foreach source [$clock sources] {
        dict set pins [get_full_name $source] [list port $source]
        lappend drivers $source
    }
    while {[llength $drivers]} {
        set driver [lindex $drivers end]
        set drivers [lrange $drivers 0 end-1]
        dict set traced_nets [db_net_name $driver] 1
        set iterator [$driver connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_hierarchical] || [dict exists $pins [get_full_name $pin]]} continue
            lassign [network_stage $pin] stage outputs
            dict set pins [get_full_name $pin] [list $stage $pin]
            foreach output $outputs {
                if {[dict exists $pins [get_full_name $output]]} continue
                dict set pins [get_full_name $output] [list $stage $output]
                lappend drivers $output
            }
        }
        $iterator finish
    }
    set entries {}
    dict for {name entry} $pins {
        lassign $entry stage pin
        set cell [expr {[$pin is_top_level_port] ? "port" : [[[$pin instance] liberty_cell] name]}]
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        set slew ""
        if {[string is double -strict $rise] && [string is double -strict $fall]} {
            set slew [expr {max($rise, $fall)}]
        }
        dict set entries $name [list $stage $cell $slew]
    }
    dict set network [get_name $clock] $entries
}

# Every net of OpenSTA's own clock network must have been traced.
set untraced {}
foreach net [sta::find_all_clk_nets] {
    if {![dict exists $traced_nets [$net getName]]} { lappend untraced [$net getName] }
}

set stages {port buffer inverter gate mux register macro diode output_port unclassified}
set most_listed 10

say ""
say "Slew at every pin of each clock's network, both edges, in ns"
say ""
say [format "%-10s %-12s %7s %7s %7s %7s" clock stage pins worst limit over]

set checks {}
set listed {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set item "clock_tree_slew/$name/$mode/$corner"
    if {![dict exists $clock_path_limits $name]} {
        unknown $item "the SDC sets no -clock_path max_transition for $name"
        continue
    }
    set limit [dict get $clock_path_limits $name]
    set entries [dict get $network $name]
    if {[dict size $entries] < 2} {
        unknown $item "$name reaches no pin beyond its source"
        continue
    }
    set over {}
    set unread {}
    set worst 0.0
    set worst_pin ""
    foreach stage $stages {
        set count 0
        set stage_worst 0.0
        set stage_over 0
        dict for {pin entry} $entries {
            lassign $entry kind cell slew
            if {$kind ne $stage} continue
            incr count
            if {![string is double -strict $slew]} {
                lappend unread $pin
                continue
            }
            set stage_worst [expr {max($stage_worst, $slew)}]
            if {$slew > $limit} {
                incr stage_over
                lappend over [list $pin $kind $cell $slew]
            }
            if {$slew > $worst || $worst_pin eq ""} {
                set worst $slew
                set worst_pin $pin
            }
        }
        if {$count} {
            say [format "%-10s %-12s %7d %7.3f %7.3f %7d" $name $stage $count $stage_worst $limit $stage_over]
        }
    }
    set unclassified [dict keys [dict filter $entries script {pin entry} {expr {[lindex $entry 0] eq "unclassified"}}]]
    if {[llength $unclassified]} {
        unknown $item "[llength $unclassified] pins of no known stage, first [lindex $unclassified 0]"
        continue
    }
    if {[llength $unread]} {
        unknown $item "no slew at [llength $unread] pins, first [lindex $unread 0]"
        continue
    }
    dict set listed $name [lrange [lsort -real -decreasing -index 3 $over] 0 [expr {$most_listed - 1}]]
    lappend checks [list $item [expr {![llength $over]}] \
        [format "worst %.3f ns at %s, %d of %d pins over the SDC's %.3f ns" \
            $worst $worst_pin [llength $over] [dict size $entries] $limit]]
}
if {[llength $untraced]} {
    lappend checks [list "clock_tree_slew/trace/$mode/$corner" 0 \
        "[llength $untraced] clock nets not reached by the trace, first [lindex $untraced 0]"]
}

dict for {name over} $listed {
    if {![llength $over]} continue
    say ""
    say "Worst pins of $name over the limit"
    say ""
    foreach entry $over {
        lassign $entry pin kind cell slew
        say [format "  %7.3f  %-12s %-30s %s" $slew $kind $cell $pin]
    }
}
say ""
foreach check $checks {
    verdict {*}$check
}

# =============================================================================
# Verdict
# =============================================================================

say ""
say "clocks $mode $corner: [expr {$failures ? "FAIL, $failures items" : "PASS"}]"

set file [open $report w]
puts $file [join $lines \n]
close $file

if {$failures} {
    exit 1
}
