foreach {name value} {BUILD_DIR build/kahala_sched NUM_THREADS 4} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
source flow/common.tcl
source flow/corners.tcl

# final layout with its parasitics, both modes at both corners
read_corner_views
if {[info exists ::env(HOLD_DEF)]} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    read_def $::env(HOLD_DEF)
} else {
    read_db $build_dir/final.odb
}
set clock_tree_built 1
read_mode_constraints
foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [set ${corner}_libs]
}
foreach scene [timing_scenes] {
    read_spef -corner $scene $build_dir/final/${top}_[string map {shift_ {}} $scene].spef
}
read_mode_constraints

set block [ord::get_db_block]
set report_file $build_dir/checks/hold_cells.rpt
if {[info exists ::env(HOLD_REPORT)]} { set report_file $::env(HOLD_REPORT) }

# repair names every buffer that it inserts for hold holdN
set hold_pattern {^hold(\d+)$}
set hold_cells {}
set logic_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} { incr logic_count }
    if {[regexp $hold_pattern [$inst getName] -> number]} { lappend hold_cells [list $number $inst] }
}
set hold_cells [lsort -integer -index 0 $hold_cells]

# endpoint classes
set macro_kinds [dict create $sram_master SRAM $table_master "register file" $ledger_master ledger]
set write_data_pins {wd_in* wdata_in*}
set port_class "input port"
set classes [list $port_class]
foreach kind {SRAM "register file" ledger} {
    lappend classes "$kind address and control" "$kind write data"
}
lappend classes "scan input" "register data" "other register input" "logic input" "output port"

proc pin_class {master pin} {
    if {[$master isBlock]} {
        set kind [dict get $::macro_kinds [$master getName]]
        foreach pattern $::write_data_pins {
            if {[string match $pattern $pin]} { return "$kind write data" }
        }
        return "$kind address and control"
    }
    if {![$master isSequential]} { return "logic input" }
    if {$pin eq "SI"} { return "scan input" }
    if {$pin eq "D"} { return "register data" }
    return "other register input"
}

proc end_class {pin} {
    if {[string first / [get_full_name $pin]] < 0} { return "output port" }
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    pin_class $master [get_property $pin lib_pin_name]
}

proc port_bus {name} {
    regsub {\[\d+\]$} $name {}
}

# netlist walk, for cells on no timed path
set repeater_masters {}
proc is_repeater {master} {
    set name [$master getName]
    if {![dict exists $::repeater_masters $name]} {
        set inputs 0
        set outputs 0
        if {![$master isBlock] && ![$master isSequential]} {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL"} continue
                switch [$mterm getIoType] {
                    INPUT { incr inputs }
                    OUTPUT { incr outputs }
                }
            }
        }
        dict set ::repeater_masters $name [expr {$inputs == 1 && $outputs == 1}]
    }
    dict get $::repeater_masters $name
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {$direction eq "out" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# the first class among the pins and output ports that a cell reaches through buffers and inverters
proc walk_class {inst} {
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set net [[signal_pin $current out] getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { dict set found "output port" 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[is_repeater $master]} {
                lappend queue [$iterm getInst]
            } else {
                dict set found [pin_class $master [[$iterm getMTerm] getName]] 1
            }
        }
    }
    foreach class $::classes {
        if {[dict exists $found $class]} { return $class }
    }
    return "logic input"
}

# the input port behind a cell, back through buffers and inverters
proc walk_port {inst} {
    while {1} {
        set net [[signal_pin $inst in] getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![is_repeater [$driver getMaster]]} { return "" }
        set inst $driver
    }
}

# the hold path through each cell with the least slack in any scene gives the end that it serves and the
# scenes that needed it, since repair stopped once the worst of them met its margin
set tie 0.5
set cell_class {}
set cell_scenes {}
set cell_end {}
set cell_port {}
set end_skew {}
foreach item $hold_cells {
    lassign $item number inst
    set output [get_pins "[$inst getName]/[[[signal_pin $inst out] getMTerm] getName]"]
    set worst {}
    set fast_end ""
    foreach scene [timing_scenes] {
        foreach path_end [find_timing_paths -through $output -path_delay min -scenes $scene \
                -group_path_count 1 -endpoint_path_count 1] {
            set slack [expr {[$path_end slack] * 1e12}]
            if {![dict exists $worst $scene] || $slack < [lindex [dict get $worst $scene] 0]} {
                dict set worst $scene [list $slack $path_end]
            }
        }
    }
    if {![dict size $worst]} {
        set port [walk_port $inst]
        if {$port ne ""} {
            dict set cell_class $number $port_class
            dict set cell_port $number [port_bus $port]
        } else {
            dict set cell_class $number [walk_class $inst]
        }
        dict set cell_scenes $number {}
        continue
    }
    set least [tcl::mathfunc::min {*}[lmap {scene entry} $worst { lindex $entry 0 }]]
    set scenes {}
    set path_end ""
    dict for {scene entry} $worst {
        lassign $entry slack candidate
        if {$slack > $least + $tie} continue
        lappend scenes $scene
        if {$path_end eq "" || $slack < $least + 0.001} { set path_end $candidate }
    }
    dict set cell_scenes $number $scenes
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end pin]]
    dict set cell_end $number $end
    if {[string first / $start] < 0} {
        dict set cell_class $number $port_class
        dict set cell_port $number [port_bus $start]
        continue
    }
    dict set cell_class $number [end_class [$path_end pin]]
    if {[string first / $end] >= 0 && [dict exists $worst fast]} {
        dict set end_skew $end [expr {-[[lindex [dict get $worst fast] 1] clk_skew] * 1e12}]
    }
}

# repair pass of each cell
# a cell belongs to the first stage whose database holds its name. Names count up within a stage, and the
# stage report gives each hold pass's count in order, so the cells before the first pass came from setup repair.
set repair_stages {cts_repair cts_repaired global_route global_route}
proc stage_hold_numbers {def} {
    set channel [open $def]
    set text [read $channel]
    close $channel
    set first [string first "\nCOMPONENTS " $text]
    set last [string first "\nEND COMPONENTS" $text $first]
    set numbers {}
    foreach {line number} [regexp -all -inline -line {^\s*- hold(\d+) } [string range $text $first $last]] {
        lappend numbers $number
    }
    lsort -integer $numbers
}

proc stage_passes {report total} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set passes {}
    set counted 0
    foreach {line label count} [regexp -all -inline -line {^hold cells([^:,]*): (\d+) \(} $text] {
        set label [string trim $label]
        if {$label eq ""} { set label "all ends" }
        lappend passes $label $count
        incr counted $count
    }
    if {$total > $counted} { set passes [linsert $passes 0 "setup repair" [expr {$total - $counted}]] }
    return $passes
}

set untold "not told"
set pass_names {}
set pass_notes {}
set cell_pass {}
set seen {}
foreach {stage database} $repair_stages {
    set report $build_dir/$stage.rpt
    set def $build_dir/$database.def
    if {![file readable $report] || ![file readable $def]} {
        lappend pass_notes "$stage: no $report or $def, so its cells are not told apart"
        continue
    }
    set numbers {}
    foreach number [stage_hold_numbers $def] {
        if {![dict exists $seen $number]} {
            lappend numbers $number
            dict set seen $number 1
        }
    }
    set index 0
    foreach {label count} [stage_passes $report [llength $numbers]] {
        set name "$stage, $label"
        lappend pass_names $name
        lappend pass_notes [format "p%d  %-36s %5d added" [llength $pass_names] $name $count]
        foreach number [lrange $numbers $index [expr {$index + $count - 1}]] {
            dict set cell_pass $number $name
        }
        incr index $count
    }
}
lappend pass_names $untold

proc scene_label {scenes} {
    if {$scenes eq ""} { return "untimed" }
    set modes {}
    set corners {}
    foreach scene $scenes {
        dict set modes [expr {[string match shift_* $scene] ? "shift" : "func"}] 1
        dict set corners [string map {shift_ {}} $scene] 1
    }
    set mode [expr {[dict size $modes] > 1 ? "both modes" : [dict keys $modes]}]
    set corner [expr {[dict size $corners] > 1 ? "both corners" : [dict keys $corners]}]
    return "$corner, $mode"
}

# tallies
set count_by_pass {}
set count_by_scene {}
set class_total {}
set class_ends {}
set port_buses {}
set scene_labels {}
dict for {number class} $cell_class {
    dict incr class_total $class
    set pass $untold
    if {[dict exists $cell_pass $number]} { set pass [dict get $cell_pass $number] }
    dict incr count_by_pass "$class|$pass"
    set label [scene_label [dict get $cell_scenes $number]]
    dict set scene_labels $label 1
    dict incr count_by_scene "$class|$label"
    if {[dict exists $cell_end $number]} { dict set class_ends $class [dict get $cell_end $number] 1 }
    if {[dict exists $cell_port $number]} { dict incr port_buses [dict get $cell_port $number] }
}

proc tally {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    expr {($count % 2) ? [lindex $values [expr {$count / 2}]] \
        : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

# report
set total [llength $hold_cells]
set lines [list [format "%d hold cells among %d logic, clock and repair instances (%.1f%%)" \
    $total $logic_count [expr {100.0 * $total / $logic_count}]] "" "passes" {*}$pass_notes ""]

set used_passes {}
foreach name $pass_names {
    if {[lsearch -glob [dict keys $count_by_pass] "*|$name"] >= 0} { lappend used_passes $name }
}
set header [format "%-34s %6s %6s" class cells ends]
foreach name $used_passes {
    append header [format " %6s" [expr {$name eq $untold ? "untold" : "p[expr {[lsearch $pass_names $name] + 1}]"}]]
}
lappend lines "cells by the end of the worst hold path through them, and by pass" $header
foreach class $classes {
    if {![dict exists $class_total $class]} continue
    set ends [expr {[dict exists $class_ends $class] ? [dict size [dict get $class_ends $class]] : 0}]
    set line [format "%-34s %6d %6d" $class [dict get $class_total $class] $ends]
    foreach name $used_passes {
        append line [format " %6d" [tally $count_by_pass "$class|$name"]]
    }
    lappend lines $line
}
set line [format "%-34s %6d %6s" total $total ""]
foreach name $used_passes {
    set sum 0
    foreach class $classes { incr sum [tally $count_by_pass "$class|$name"] }
    append line [format " %6d" $sum]
}
lappend lines $line ""

# func and shift time hold on the same clock tree with the same uncertainty, so most cells bind in both
set labels [lsort [dict keys $scene_labels]]
set header [format "%-34s" class]
foreach label $labels {
    append header [format " %20s" $label]
}
append header [format " %9s %9s" "skew med" "skew max"]
lappend lines "cells by the scenes within $tie ps of their least hold slack" \
    "skew in ps at the fast corner: capture clock less launch clock, less pessimism removal, plus uncertainty" \
    $header
foreach class $classes {
    if {![dict exists $class_total $class]} continue
    set line [format "%-34s" $class]
    foreach label $labels {
        append line [format " %20d" [tally $count_by_scene "$class|$label"]]
    }
    set values {}
    if {[dict exists $class_ends $class]} {
        foreach end [dict keys [dict get $class_ends $class]] {
            if {[dict exists $end_skew $end]} { lappend values [dict get $end_skew $end] }
        }
    }
    if {[llength $values]} {
        append line [format " %9.1f %9.1f" [median $values] [tcl::mathfunc::max {*}$values]]
    } else {
        append line [format " %9s %9s" - -]
    }
    lappend lines $line
}

if {[dict size $port_buses]} {
    lappend lines "" "input port cells by port"
    foreach {bus count} [lsort -stride 2 -index 1 -integer -decreasing $port_buses] {
        lappend lines [format "%-34s %6d" $bus $count]
    }
}

file mkdir [file dirname $report_file]
write_lines $report_file $lines
