# =============================================================================
# views_trace.tcl  SRAM instances on the paths behind the port figures
# =============================================================================

# The block is timed as views_lib.tcl models it: this corner's Liberty only,
# the views' SPEF, the functional SDC without its driving cell.
set corner $::env(VIEWS_CORNER)
foreach file $::env(VIEWS_LIBERTY_$corner) {
    read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design parowan_ec
read_spef $::env(VIEWS_SPEF_$corner)

set ::clock_tree_built 1
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell

set sram sky130_sram_1kbyte_1rw1r_32x256_8

# =============================================================================
# Paths
# =============================================================================

proc is_sram {pin} {
    set cell [[$pin instance] liberty_cell]
    return [expr {$cell ne "NULL" && [$cell name] eq $::sram}]
}

# An SRAM on a path is an arc of its view. An SRAM pin on a net of the path
# is a load whose capacitance comes from the same view.
proc sram_touch {pins} {
    set arcs {}
    set loads {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        if {[is_sram $pin]} { lappend arcs [get_full_name [$pin instance]] }
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {![$other is_top_level_port] && [is_sram $other]} { lappend loads [get_full_name [$other instance]] }
        }
        $connected finish
    }
    return [list [lsort -unique $arcs] [lsort -unique $loads]]
}

# The detection is tried on an SRAM clock pin and its driver first.
set srams [get_cells -hierarchical -filter "ref_name == $sram" *]
if {![llength $srams]} { error "views_trace: the netlist holds no $sram" }
set probe [[lindex $srams 0] find_pin clk0]
set driver ""
set connected [$probe connected_pin_iterator]
while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_driver]} { set driver $pin }
}
$connected finish
if {$driver eq "" || ![llength [lindex [sram_touch [list $probe]] 0]] || ![llength [lindex [sram_touch [list $driver]] 1]]} {
    error "views_trace: an SRAM clock pin is not seen as an SRAM arc and load"
}

# Arrival of the clock at a register pin, with the path behind it
proc clock_arrival {pin side} {
    set best ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set time [$path arrival]
        if {$best eq "" || ($side eq "max" ? $time > [lindex $best 0] : $time < [lindex $best 0])} {
            set best [list $time $path]
        }
    }
    $paths finish
    return $best
}

set file [open $::env(VIEWS_OUT) w]

# Worst paths from and to each port
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set ends [find_timing_paths $through $port -path_delay $side]
        if {![llength $ends]} {
            puts $file "$name $side none"
            continue
        }
        set pins {}
        foreach end $ends {
            lappend pins {*}[[$end path] pins]
            set target [$end target_clk_path]
            if {$target ne "NULL"} { lappend pins {*}[$target pins] }
        }
        lassign [sram_touch $pins] arcs loads
        puts $file "$name $side paths [llength $ends] pins [llength $pins] arcs {[join $arcs]} loads {[join $loads]}"
    }
}

# Earliest and latest register of each clock, as the model's clock-tree
# paths. The worst slack brings every arrival up to date first.
report_worst_slack -max
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach side {min max} {
        set extreme ""
        foreach pin [all_registers -clock $clock -clock_pins] {
            set found [clock_arrival $pin $side]
            if {$found eq ""} continue
            if {$extreme eq "" || ($side eq "max" ? [lindex $found 0] > [lindex $extreme 0] : [lindex $found 0] < [lindex $extreme 0])} {
                set extreme [list {*}$found $pin]
            }
        }
        if {$extreme eq ""} { error "views_trace: no register of $name has a clock arrival" }
        lassign $extreme time path pin
        lassign [sram_touch [$path pins]] arcs loads
        puts $file [format "clock:%s %s register %s at %.3f arcs {%s} loads {%s}" $name $side \
            [get_full_name $pin] [expr {$time * 1e9}] [join $arcs] [join $loads]]
    }
}
close $file
