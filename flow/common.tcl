source flow/settings.tcl
set_thread_count $thread_count

proc read_timing_views {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    set_dont_use $::dont_use_cells
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

proc load_stage {name} {
    read_timing_views
    read_db $::build_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# master name to area in um2, from the LEF sizes
proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc is_sync_first_stage {name} {
    foreach pattern $::sync_first_stage {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# the bank or rail index that an instance path holds, such as u_bank_3 or g_rail[5]
proc unit_index {name keys} {
    foreach key $keys {
        set pattern [string map [list KEY $key] {KEYs?_?\\?\[?(\d+)}]
        if {[regexp $pattern $name -> index]} { return $index }
    }
    error "no [join $keys /] index in $name"
}

proc from_dbu {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# lo or hi, from an SRAM's instance path
proc sram_half {name} {
    if {![regexp {(?:^|[^a-z])(lo|hi)(?:[^a-z]|$)} $name -> half]} {
        error "cannot tell lo from hi in $name"
    }
    return $half
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
