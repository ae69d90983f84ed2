#!/usr/bin/env tclsh
# =============================================================================
# views_top.tcl  Empty top level around the block's LEF abstract
# =============================================================================

proc fail {message} {
    puts stderr "views_top: $message"
    exit 1
}

if {$argc != 3} { fail "usage: views_top.tcl DESIGN LEF OUT.v" }
lassign $argv design lef out
if {![file isfile $lef]} { fail "$lef is missing" }
set file [open $lef]
set text [read $file]
close $file

# Signal pins, bit by bit
set directions {}
set pin ""
foreach line [split $text \n] {
    set line [string trim $line]
    regexp {^DIRECTION (\S+) ;} $line -> direction
    regexp {^USE (\S+) ;} $line -> use
    if {[regexp {^PIN (\S+)} $line -> pin]} {
        set direction ""
        set use SIGNAL
    } elseif {$pin ne "" && $line eq "END $pin"} {
        if {$use ni {POWER GROUND}} {
            if {$direction ni {INPUT OUTPUT}} { fail "signal pin $pin has direction '$direction'" }
            dict set directions $pin [string tolower $direction]
        }
        set pin ""
    }
}
if {![dict size $directions]} { fail "$lef has no signal pin" }

# Buses
set ports {}
dict for {pin direction} $directions {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> name index]} {
        dict lappend ports $name $index
    } elseif {[regexp {^\w+$} $pin]} {
        set name $pin
        dict set ports $name {}
    } else {
        fail "pin name $pin is neither a bit nor a bus bit"
    }
    dict set kinds $name $direction
}

set declarations {}
set connections {}
foreach name [lsort [dict keys $ports]] {
    set indices [dict get $ports $name]
    set range ""
    if {[llength $indices]} {
        set high [tcl::mathfunc::max {*}$indices]
        set low  [tcl::mathfunc::min {*}$indices]
        if {[llength $indices] != $high - $low + 1} { fail "bus $name has gaps" }
        set range "\[$high:$low\] "
    }
    lappend declarations "  [dict get $kinds $name] $range$name;"
    lappend connections "    .$name\($name\)"
}

set file [open $out w]
puts $file "module ${design}_top ([join [lsort [dict keys $ports]] {, }]);"
puts $file [join $declarations \n]
puts $file ""
puts $file "  $design block ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file
