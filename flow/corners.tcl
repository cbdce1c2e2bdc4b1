proc read_corner_views {} {
    define_corners {*}$::corners
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# the constraints are read with the tree in place, so that port budgets follow its mean arrival, and shift mode
# is read as a second mode, so that every repair also meets hold with scan enable and scan mode high
proc load_corner_stage {name {tree_built 1}} {
    set ::clock_tree_built $tree_built
    read_corner_views
    read_db $::build_dir/$name.odb
    read_mode_constraints
    foreach corner $::corners {
        define_scene shift_$corner -mode shift -liberty [set ::${corner}_libs]
    }
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_trunk_layers
}

# port budgets count from a register at the mean clock arrival, which is picked when the constraints are read.
# Read before the parasitics, it picked one 13 ps late at the fast corner and hid port hold misses that sign-off
# found, so each stage reads both modes again once its parasitics are in.
proc read_mode_constraints {} {
    set_mode func
    read_constraints
    read_sdc -mode shift $::shift_sdc_file
    if {$::clock_tree_built} {
        foreach mode {func shift} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

# hold on paths from the input ports alone, with delay cells, to a margin of their own
proc repair_port_hold {} {
    set registers [all_registers]
    set constant [get_ports $::constant_ports]
    foreach mode {shift func} {
        set_mode $mode
        set_false_path -hold -from $registers
        set_false_path -hold -from $constant
    }
    unset_dont_use $::hold_delay_cells
    set names [snapshot]
    repair_timing -hold -hold_margin $::port_hold_margin
    set added [added_since $names]
    set_dont_use $::hold_delay_cells
    foreach mode {shift func} {
        set_mode $mode
        unset_path_exceptions -hold -from $registers
        unset_path_exceptions -hold -from $constant
    }
    set_mode func
    return $added
}

proc timing_scenes {} {
    concat $::corners [lmap corner $::corners { string cat shift_ $corner }]
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

proc timing_lines {} {
    set lines {}
    foreach scene [timing_scenes] {
        lappend lines [format "%-10s setup wns %8.1f ps  tns %10.1f ps  hold wns %7.1f ps  tns %8.1f ps" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    return $lines
}

# instances added since a snapshot, by master
proc snapshot {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

proc added_since {names} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $names [$inst getName]]} { dict incr masters [[$inst getMaster] getName] }
    }
    return $masters
}

proc total {masters} {
    tcl::mathop::+ 0 {*}[dict values $masters]
}

# hold buffers in front of a scan input, alone or in a string
proc sole_load {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}
}

proc scan_input_hold_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set load [sole_load $inst]
        while {$load ne "" && [string match hold* [[$load getInst] getName]]} {
            set load [sole_load [$load getInst]]
        }
        if {$load ne "" && [[$load getMTerm] getName] eq "SI"} { incr count }
    }
    return $count
}
