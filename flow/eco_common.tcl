# =============================================================================
# eco_common.tcl  Procedures shared by the two sessions of the ECO stage
# =============================================================================

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/common.tcl
source $eco_dir/rows.tcl
source $eco_dir/patches.tcl

proc eco_open {odb} {
    set ::clock_tree_built 1
    open_stage $odb
    lassign $::env(SIGNAL_LAYERS) bottom top
    set_routing_layers -signal $bottom-$top -clock met3-$top
    foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

set reports $::env(FLOW_RESULTS)/reports

# =============================================================================
# Parasitics
# =============================================================================

# The SPEF files come from a session of their own (eco_extract.tcl), since
# extraction drops the router's patches from the wires in memory.
proc read_extracted {odb tag} {
    set ::env(ECO_EXTRACT_ODB) $odb
    set ::env(ECO_EXTRACT_TAG) 5_3_eco_$tag
    exec openroad -no_splash -no_init -exit $::eco_dir/eco_extract.tcl \
        > $::env(FLOW_RESULTS)/logs/5_3_eco_extract_$tag.log 2>@1
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(FLOW_RESULTS)/5_3_eco_${tag}_$corner.spef
    }
}

proc violators {tag} {
    set file $::env(FLOW_RESULTS)/reports/5_3_eco_$tag.slew
    report_check_types -max_slew -max_capacitance -violators > $file
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "*VIOLATED*" $line]} { incr count }
    }
    close $in
    return $count
}

# =============================================================================
# Cells
# =============================================================================

# The cells as they stand, diodes and taps included, so that the changed
# ones can be found afterwards
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc write_cell_states {states file} {
    set out [open $file w]
    dict for {name state} $states { puts $out [list $name $state] }
    close $out
}

proc read_cell_states {file} {
    set states [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} { dict set states {*}$line }
    close $in
    return $states
}

# The wires of each net that has a new, resized or moved cell on it are
# removed, so that the router routes that net again.
proc reroute_changed {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$inst getName]
        set state [list [$master getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $inst
        }
    }
    set dirty [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set dirty [$net getName] $net
        }
    }
    foreach net [dict values $dirty] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [llength $changed] cells new, resized or moved, [dict size $dirty] nets to route again"
}
