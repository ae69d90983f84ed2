# =============================================================================
# views_ports.tcl  Port budgets on the hand-off views at one corner
# =============================================================================

set corner  $::env(VIEWS_CORNER)
set pvt     $::env(VIEWS_PVT_$corner)
set model   $::env(VIEWS_MODEL)
set report  $::env(VIEWS_REPORT)
set failed  {}

# =============================================================================
# Views
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_LEF)
if {[[ord::get_db] findMaster parowan_ec] eq "NULL"} { error "views_ports: $::env(VIEWS_LEF) holds no parowan_ec" }

# The kit's cells are read for the SDC's driving cell only.
read_liberty $::env(CELL_LIBERTY)/sky130_fd_sc_hd__$pvt.lib
read_liberty $model
if {[get_lib_cells -quiet */parowan_ec] eq ""} { error "views_ports: $model holds no parowan_ec" }

read_verilog $::env(VIEWS_TOP)
link_design parowan_ec_top
if {[get_property [get_cells block] ref_name] ne "parowan_ec"} { error "views_ports: the top does not link parowan_ec" }

read_sdc $::env(FLOW_SDC)

# =============================================================================
# Clock arrival at the block's registers
# =============================================================================

# The port budgets count from the mean clock arrival at the block's
# registers. The model gives only the earliest and the latest arrival (its
# clock-tree paths), and with ideal clocks OpenSTA takes the earliest off
# early clock edges and the latest off late ones. The pin latencies below
# move every edge to the middle of that range, which stands for the mean.
set file [open $model]
set text [read $file]
close $file

proc tree_path {text port side} {
    set start [string first "pin(\"$port\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\)} $side]
    if {$start < 0 || ![regexp $pattern $group -> value] || ![string is double -strict $value]} {
        error "views_ports: the model gives no $side clock-tree path for $port"
    }
    return $value
}

set clocks {}
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set early [tree_path $text $port min]
    set late  [tree_path $text $port max]
    set middle [expr {($early + $late) / 2}]
    set_clock_latency -min [expr {$early - $middle}] -clock $clock [get_pins block/$port]
    set_clock_latency -max [expr {$late - $middle}] -clock $clock [get_pins block/$port]
    dict set clocks $port [list [get_name $clock] $early $late $middle]
}

# =============================================================================
# Ports
# =============================================================================

proc worst {paths} {
    set slack ""
    set exception 0
    foreach path $paths {
        set value [expr {[$path slack] * 1e9}]
        if {$slack eq "" || $value < $slack} { set slack $value }
        if {[$path is_path_delay]} { set exception 1 }
    }
    return [list $slack $exception]
}

set lines {}
set worst_setup {}
set worst_hold {}
set names {}
foreach port [get_ports *] { lappend names [get_full_name $port] }
foreach port [lsort -dictionary $names] {
    set direction [get_property [get_ports $port] direction]
    if {[dict exists $clocks $port]} {
        lassign [dict get $clocks $port] name early late middle
        lappend lines [format "%-20s %-6s clock %s at the registers %.3f to %.3f ns after the pin, budgets from %.3f ns" \
            $port $direction $name $early $late $middle]
        continue
    }
    set value [sta::pin_sim_logic_value [get_pins block/$port]]
    if {$value in {0 1}} {
        lappend lines [format "%-20s %-6s held at %s in this mode" $port $direction $value]
        continue
    }

    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    lassign [worst [find_timing_paths $through [get_ports $port] -path_delay max]] setup exception
    lassign [worst [find_timing_paths $through [get_ports $port] -path_delay min]] hold

    if {$setup eq ""} {
        lappend failed "$port unconstrained"
        set setup_text "none"
    } else {
        set setup_text [format %+.3f $setup]
        if {$setup < 0} { lappend failed [format "%s setup slack %+.3f ns" $port $setup] }
        if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} { set worst_setup [list $setup $port] }
    }
    # A bounded wire whose hold the constraints cut has no hold check.
    if {$hold eq "" && $exception} {
        set hold_text "cut"
    } elseif {$hold eq ""} {
        lappend failed "$port has no hold check"
        set hold_text "none"
    } else {
        set hold_text [format %+.3f $hold]
        if {$hold < 0} { lappend failed [format "%s hold slack %+.3f ns" $port $hold] }
        if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} { set worst_hold [list $hold $port] }
    }
    lappend lines [format "%-20s %-6s setup %8s  hold %8s%s" $port $direction $setup_text $hold_text \
        [expr {$exception ? "  (bounded wire)" : ""}]]
}

if {![llength $worst_setup]} { lappend failed "no port is timed" }

# =============================================================================
# Report
# =============================================================================

set file [open $report w]
puts $file "Ports of parowan_ec at $pvt in func mode, on [file tail $::env(VIEWS_LEF)] and [file tail $model]"
puts $file "Slack in ns against the budgets of [file tail $::env(FLOW_SDC)], budgets counted from the middle of the model's clock-tree paths"
puts $file ""
puts $file [join $lines \n]
puts $file ""
foreach problem $failed { puts $file "FAIL ports/$corner $problem" }
set summary "[llength $lines] ports"
foreach {side found} [list setup $worst_setup hold $worst_hold] {
    if {[llength $found]} { append summary [format ", worst %s %+.3f ns at %s" $side {*}$found] }
}
if {[llength $failed]} {
    puts $file "ports $corner: FAIL, [llength $failed] problems; $summary"
} else {
    puts $file "ports $corner: PASS, $summary"
}
close $file

foreach problem $failed { puts "FAIL ports/$corner $problem" }
if {[llength $failed]} { error "views_ports: [llength $failed] problems at $corner" }
