source flow/settings.tcl
set_thread_count $thread_count

proc read_timing_views {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# scan enable is left free, unlike in sign-off, so that the shift paths get their hold repair in the flow.
# it settles over several slow shift cycles before a capture, so only its hold is timed here.
proc read_constraints {} {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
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

# band heights in um, from the height that the SRAM row leaves in the core
proc band_heights {core_height sram_height} {
    set total 0
    foreach {band share} $::band_shares { incr total $share }
    set heights {}
    foreach {band share} $::band_shares {
        dict set heights $band [expr {($core_height - $sram_height) * $share / double($total)}]
    }
    return $heights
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
