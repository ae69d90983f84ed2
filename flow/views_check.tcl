#!/usr/bin/env tclsh
# =============================================================================
# views_check.tcl  Content checks of the hand-off views
# =============================================================================

proc fail {message} {
    puts stderr "views_check: $message"
    exit 1
}

proc slurp {path} {
    if {![file isfile $path]} { fail "$path is missing" }
    if {[file size $path] == 0} { fail "$path is empty" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Bus ports are counted bit by bit, as LEF and Liberty name them.
proc bits {name range} {
    if {$range eq ""} { return [list $name] }
    lassign [split [string trim $range {[]}] :] high low
    set names {}
    for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
        lappend names "$name\[$index\]"
    }
    return $names
}

# =============================================================================
# LEF abstract
# =============================================================================

proc check_lef {design path} {
    set text [slurp $path]
    if {![regexp -line "^MACRO $design\$" $text]} { fail "$path has no MACRO $design" }
    if {![regexp -line {^END LIBRARY} $text]} { fail "$path ends early" }
    if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height] || $width <= 0 || $height <= 0} {
        fail "$path has no block size"
    }

    set signal {}
    set supply {}
    set blocked {}
    set pin ""
    set section ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^PIN (\S+)} $line -> pin]} {
            set section pin
            set use SIGNAL
            set layers {}
            set shapes 0
        } elseif {$line eq "OBS"} {
            set section obs
        } elseif {$section eq "pin" && [string match "USE *" $line]} {
            set use [lindex $line 1]
        } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
            if {$section eq "pin"} { lappend layers $layer }
            if {$section eq "obs"} { lappend blocked $layer }
        } elseif {[string match "RECT *" $line] || [string match "POLYGON *" $line]} {
            if {$section eq "pin"} { incr shapes }
        } elseif {$section eq "pin" && $line eq "END $pin"} {
            if {!$shapes} { fail "$path: pin $pin has no shape" }
            if {$use in {POWER GROUND}} {
                dict lappend supply $use $pin
            } else {
                foreach layer $layers {
                    if {$layer ni {met1 met2 met3 met4}} { fail "$path: signal pin $pin lies on $layer" }
                }
                lappend signal $pin
            }
            set section ""
        } elseif {$section eq "obs" && $line eq "END"} {
            set section ""
        }
    }

    if {![llength $signal]} { fail "$path has no signal pin" }
    foreach use {POWER GROUND} {
        if {![dict exists $supply $use]} { fail "$path has no $use pin" }
    }
    foreach layer {met1 met2 met3 met4} {
        if {$layer ni $blocked} { fail "$path has no obstruction on $layer" }
    }
    if {"met5" in $blocked} { fail "$path blocks met5, which only the supply straps may hold" }
    return [lsort $signal]
}

# =============================================================================
# Netlist
# =============================================================================

proc check_verilog {design path} {
    set text [slurp $path]
    if {![regexp "\nmodule $design \\(" $text]} { fail "$path has no module $design" }
    if {![regexp {\nendmodule\s*$} $text]} { fail "$path ends early" }
    if {[regexp -all "\nmodule " $text] != 1} { fail "$path holds more than one module" }

    set ports {}
    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $text] {
        lappend ports {*}[bits $name $range]
    }
    if {![llength $ports]} { fail "$path has no port" }

    set cells 0
    foreach {- master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+(?:\\\S+\s|[^\s(]+)\s*\(} $text] {
        if {$master eq "module"} continue
        if {[regexp {decap|fill|tap|diode} $master]} { fail "$path still holds $master" }
        incr cells
    }
    if {!$cells} { fail "$path has no cell instance" }
    foreach supply {VPWR VGND vccd1 vssd1} {
        if {[regexp "\[(.\\s\]$supply\[\\s;,()\]" $text]} { fail "$path connects the supply $supply" }
    }

    # Nets that join two pins, or a pin and a port, are the ones to extract.
    set uses {}
    foreach {- connection} [regexp -all -inline {\.\w+\(([^()]*)\)} $text] {
        foreach net [regexp -all -inline {[^\s{},]+} $connection] { dict incr uses $net }
    }
    set nets 0
    dict for {net count} $uses {
        if {$count >= 2 || $net in $ports} { incr nets }
    }
    return [list [lsort $ports] $cells $nets]
}

# =============================================================================
# Parasitics
# =============================================================================

proc check_spef {design path} {
    set text [slurp $path]
    if {![string match {\*SPEF*} $text]} { fail "$path is no SPEF file" }
    if {![regexp "\\*DESIGN \"$design\"" $text]} { fail "$path is not for $design" }

    set ports {}
    if {[regexp {\*PORTS\n(.*?)\n\n} $text -> block]} {
        foreach line [split $block \n] { lappend ports [lindex $line 0] }
    }
    if {![llength $ports]} { fail "$path has no port" }

    set nets 0
    set loaded 0
    foreach {- capacitance} [regexp -all -inline -line {^\*D_NET \S+ (\S+)} $text] {
        incr nets
        if {$capacitance > 0} { incr loaded }
    }
    if {!$nets} { fail "$path has no net" }
    if {$loaded < $nets / 2} { fail "$path: only $loaded of $nets nets carry capacitance" }
    return [list [lsort $ports] $nets]
}

# =============================================================================
# Timing model
# =============================================================================

proc check_lib {design path} {
    set text [slurp $path]
    if {![regexp {^library \(} $text]} { fail "$path is no Liberty library" }
    if {![regexp "cell \\(\"?$design\"?\\)" $text]} { fail "$path has no cell $design" }
    if {[regexp -nocase {\m(nan|inf)\M} $text]} { fail "$path holds a value that is not a number" }

    set pins {}
    foreach {- pin} [regexp -all -inline {pin\("?([^")]+)"?\)} $text] {
        lappend pins $pin
    }
    if {![llength $pins]} { fail "$path has no pin" }
    foreach type {setup_rising hold_rising rising_edge} {
        if {![regexp "timing_type\\s*:\\s*$type\\s*;" $text]} { fail "$path has no $type arc" }
    }

    # Slowest clock-to-output, one timing group at a time
    set slowest 0.0
    foreach group [lrange [split [string map {timing() \x01} $text] \x01] 1 end] {
        if {![regexp {timing_type\s*:\s*rising_edge\s*;} $group]} continue
        foreach {- values} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{[^\}]*values\(([^)]*)\)} $group] {
            foreach value [split [string map {\" "" " " ""} $values] ,] {
                set slowest [expr {max($slowest, $value)}]
            }
        }
    }
    if {$slowest <= 0} { fail "$path has no clock-to-output delay" }
    return [list [lsort $pins] $slowest]
}

# =============================================================================
# Constraints
# =============================================================================

proc check_sdc {design path} {
    set text [slurp $path]
    set clocks [regexp -all -inline -line {^create_clock -name (\S+)} $text]
    if {![llength $clocks]} { fail "$path creates no clock" }
    foreach {- clock} $clocks {
        if {![regexp "set_propagated_clock \\\[get_clocks \\{$clock\\}\\\]" $text]} {
            fail "$path leaves $clock ideal"
        }
    }
    foreach command {set_input_delay set_output_delay set_max_transition} {
        if {![regexp -line "^$command " $text]} { fail "$path has no $command" }
    }
}

# =============================================================================
# Views against each other
# =============================================================================

proc same {what reference ports} {
    set missing {}
    set extra {}
    foreach port $reference { if {$port ni $ports} { lappend missing $port } }
    foreach port $ports { if {$port ni $reference} { lappend extra $port } }
    if {[llength $missing] || [llength $extra]} {
        fail "$what: [llength $missing] ports missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
    }
}

# The timing models and SPEF files are listed from the slowest corner on.
proc check_views {design paths} {
    set libs {}
    set spefs {}
    foreach path $paths {
        switch -- [file extension $path] {
            .lef  { set lef $path }
            .v    { set netlist $path }
            .sdc  { set sdc $path }
            .spef { lappend spefs $path }
            .lib  { lappend libs $path }
            default { fail "$path is no view" }
        }
    }
    foreach name {lef netlist sdc} {
        if {![info exists $name]} { fail "no $name among the views" }
    }

    set pins [check_lef $design $lef]
    lassign [check_verilog $design $netlist] ports cells nets
    check_sdc $design $sdc
    same "$lef against $netlist" $ports $pins

    foreach path $spefs {
        lassign [check_spef $design $path] spef_ports spef_nets
        same "$path against $netlist" $ports $spef_ports
        if {$spef_nets < 0.98 * $nets} { fail "$path has $spef_nets nets, against $nets joined nets in $netlist" }
    }

    set previous ""
    foreach path $libs {
        lassign [check_lib $design $path] lib_pins slowest
        set signal {}
        foreach pin $lib_pins { if {$pin in $ports} { lappend signal $pin } }
        same "$path against $netlist" $ports $signal
        if {$previous ne "" && $slowest >= [lindex $previous 1]} {
            fail "$path has a clock-to-output of $slowest ns, not faster than [lindex $previous 1] ns in [lindex $previous 0]"
        }
        set previous [list $path $slowest]
        puts [format "%-40s clock-to-output up to %.3f ns" [file tail $path] $slowest]
    }
    puts "views: [llength $ports] ports, $cells cells, $nets joined nets, [llength $spefs] SPEF and [llength $libs] Liberty views"
}

# =============================================================================
# Command line
# =============================================================================

if {$argc < 3} {
    fail "usage: views_check.tcl lef|verilog|spef|lib|sdc|views DESIGN FILE..."
}
lassign $argv kind design
set paths [lrange $argv 2 end]
switch -- $kind {
    lef     { check_lef $design [lindex $paths 0] }
    verilog { check_verilog $design [lindex $paths 0] }
    spef    { check_spef $design [lindex $paths 0] }
    lib     { check_lib $design [lindex $paths 0] }
    sdc     { check_sdc $design [lindex $paths 0] }
    views   { check_views $design $paths }
    default { fail "unknown kind $kind" }
}
