proc read_corner_views {} {
    define_corners {*}$::corners
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# the constraints are read with the tree in place, so that port budgets follow its mean arrival
proc load_corner_stage {name {tree_built 1}} {
    set ::clock_tree_built $tree_built
    read_corner_views
    read_db $::build_dir/$name.odb
    read_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_trunk_layers
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

proc timing_lines {} {
    set lines {}
    foreach corner $::corners {
        lappend lines [format "%-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %7.1f ps  tns %8.1f ps" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    return $lines
}
