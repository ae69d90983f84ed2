# =============================================================================
# eco_round.tcl  One round of the ECO stage on its routed database
# =============================================================================

# The ECO stage runs each round in a session of its own, reading the
# database of the round before (ECO_ROUND_IN) and writing its own
# (ECO_ROUND_OUT). A round in the session of an earlier detailed route
# began from 5,578 router violations where a fresh session began from
# 2,302 on a like change (run 20's database), and the round after
# one such ended with twice the markers. ECO_ROUND_KIND "result" writes the
# stage's database and report.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl
set eco_dir [file dirname [file normalize [info script]]]

set ::clock_tree_built 1
open_stage $::env(ECO_ROUND_IN)
lassign $::env(SIGNAL_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock met3-$top
set reports $::env(FLOW_RESULTS)/reports
set round $::env(ECO_ROUND)

if {$::env(ECO_ROUND_KIND) eq "result"} {
    check_antennas -report_file $reports/5_3_antennas.rpt
    save_stage 5_3_eco.odb
    read_extracted 5_3_eco.odb after
    misses after
    report_stage 5_3_eco extracted
    exit
}

# =============================================================================
# Antennas
# =============================================================================

# Pins that break an antenna rule, from a check_antennas report: a list of
# pin name, net name and the worst ratio over the required one
proc antenna_pins {report} {
    set pins [dict create]
    set in [open $report]
    set net ""; set pin ""; set ratio 0
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} continue
        if {[regexp {^Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> required]} {
            set excess [expr {$ratio / $required}]
            if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 1] < $excess} {
                dict set pins $pin [list $net $excess $ratio]
            }
        } elseif {[string match "*VIOLATED*" $line]} {
            error "eco: unparsed antenna line '$line' in $report"
        }
    }
    close $in
    return $pins
}

# One round of antenna repair on the routed wires. A diode beside the pin
# raises the side-area limit from 400 to about 2,770 (the kit's PWL for
# one diode_2); a pin over that gets a buffer beside it instead, whose
# output diffusion protects the pin, and the long wire ends at the larger
# gate of the buffer. The new cells are legalized with every other cell
# LOCKED before they are connected: the detailed router of this session
# looks for pin access as soon as a pin joins a net, and stops with
# DRT-0073 on a cell that is not yet on a site.
proc antenna_round {round report route_args} {
    set block [ord::get_db_block]
    set pins [antenna_pins $report]
    if {[dict size $pins] == 0} { return 0 }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} { odb::dbInst_destroy $inst }
    }
    set before [cell_states]
    set diode  [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set buffer [[ord::get_db] findMaster $::env(ECO_ANTENNA_BUFFER)]
    global_route -start_incremental
    set edits {}
    set diodes 0; set buffers 0
    foreach pin [dict keys $pins] {
        lassign [dict get $pins $pin] net_name excess ratio
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for $pin" }
        set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco: no net on $pin" }
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$ratio > $::env(ECO_DIODE_RATIO)} {
            set cell [odb::dbInst_create $block $buffer eco_antenna_buffer_${round}_[incr buffers]]
        } else {
            set cell [odb::dbInst_create $block $diode eco_antenna_diode_${round}_[incr diodes]]
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend edits $cell $term
    }
    puts "eco: antenna round $round, [dict size $pins] pins, $diodes diodes, $buffers buffers"
    legalize_changed $before
    set nets [dict create]
    foreach {cell term} $edits {
        set net [$term getNet]
        dict set nets [$net getName] $net
        if {[[$cell getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            [$cell findITerm DIODE] connect $net
        } else {
            set out [odb::dbNet_create $block [$cell getName]_net]
            $term disconnect
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $out
            $term connect $out
            dict set nets [$out getName] $out
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    route_unrouted antenna_$round
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route {*}$route_args
    return [dict size $pins]
}

# =============================================================================
# Markers
# =============================================================================

# Nets named in a detailed-route report of the router's markers
proc marker_nets {report} {
    set names [dict create]
    if {![file exists $report]} { return {} }
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources]] {
            if {[string match net:* $source]} { dict set names [string range $source 4 end] 1 }
        }
    }
    close $in
    return [dict keys $names]
}

# The nets at the router's markers routed again from the global route on.
# Each antenna round reroutes the nets that it changes and the router's
# markers at the SRAM edges rose with them on run 20's database (35 to 70
# after two rounds); one such round brought them back to 33, the same
# places as before the rounds.
proc marker_round {report route_args} {
    set block [ord::get_db_block]
    set names [marker_nets $report]
    puts "eco: marker round, [llength $names] nets"
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name in $report" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    route_unrouted marker
    detailed_route {*}$route_args
}

# =============================================================================
# Round
# =============================================================================

# An antenna round while a net breaks a rule; else a repair round while
# ECO_REPAIR_LEFT is above 0 and a net is over a limit or a slack is
# negative; else a marker round if the router's last route left more
# markers than ECO_MARKER_LIMIT (-1: no marker round); else nothing. The
# kind of round goes to a file for the stage.
set route_args [list -output_drc $reports/5_3_route_drc_$round.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(DRT_END_ITERATION)]
set kind none
if {[check_antennas -report_file $reports/5_3_antennas_[expr {$round - 1}].rpt]} {
    antenna_round $round $reports/5_3_antennas_[expr {$round - 1}].rpt $route_args
    set kind antenna
}
# A repair round while repair rounds are left and the extraction of the
# round's database shows a net over a limit or a negative slack. In the
# ECO stage's probe on run 21's routed database, the nets that the first
# pass routed again came back over the limit on new detours (net2672:
# 3,064 um, 3.29 ns at ss), and one of them set the worst setup slack
# (coef_access_data[19], -0.193 ns), where the first pass's repeaters had
# mended the nets that it found.
if {$kind eq "none" && $::env(ECO_REPAIR_LEFT) > 0} {
    read_extracted $::env(ECO_ROUND_IN) round_$round
    if {[misses round_$round]} {
        repair_pass repair_$round [violating_nets $reports/5_3_eco_round_$round.rpt]
        detailed_route {*}$route_args
        set kind repair
    }
}
if {$kind eq "none" && $::env(ECO_MARKER_LIMIT) >= 0 &&
        [report_markers $::env(ECO_DRC_IN)] > $::env(ECO_MARKER_LIMIT)} {
    marker_round $::env(ECO_DRC_IN) $route_args
    set kind marker
}
if {$kind ne "none"} {
    global_connect
    check_placement -verbose
    save_stage $::env(ECO_ROUND_OUT)
}
set out [open $::env(FLOW_RESULTS)/5_3_eco_round_$round.kind w]
puts $out $kind
close $out
puts "eco: round $round, $kind"
