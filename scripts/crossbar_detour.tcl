source flow/common.tcl

read_db $::env(DETOUR_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# routed length of each net and its layers, from the wire's path segments
proc wire_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set last ""
            }
            4 - 5 {
                set point [$decoder getPoint]
                if {$last ne ""} {
                    set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    dict incr lengths $layer $length
                }
                set last $point
            }
            6 - 7 {
                if {![catch {$decoder getLayer} via_layer] && $via_layer ne "NULL"} { set layer [$via_layer getName] }
            }
        }
    }
    return $lengths
}

# nets driven inside the crossbar, against the box of their pins' cells
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set count 0
set total_routed 0
set total_box 0
set layer_totals [dict create]
set detours {}
proc matches {name} {
    foreach pattern $::env(DETOUR_PATTERN) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {![matches [$inst getName]]} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {[llength $xs] < 2} continue
        set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$box < 10 * $dbu} continue
        set routed 0
        dict for {layer length} [wire_lengths $net] {
            incr routed $length
            dict incr layer_totals $layer $length
        }
        incr count
        incr total_routed $routed
        incr total_box $box
        lappend detours [list [expr {double($routed) / $box}] [$net getName] [expr {$routed / double($dbu)}] [expr {$box / double($dbu)}]]
    }
}
if {!$count} { error "no net driven by $::env(DETOUR_PATTERN) spans 10 um" }

set detours [lsort -real -index 0 $detours]
set median [lindex $detours [expr {[llength $detours] / 2}] 0]
set worst [lindex $detours end]
puts [format "crossbar nets over 10 um: %d, routed %.0f um against %.0f um of pin boxes (%.3f), median %.3f" \
    $count [expr {$total_routed / double($dbu)}] [expr {$total_box / double($dbu)}] \
    [expr {double($total_routed) / $total_box}] $median]
puts [format "longest detour: %s, %.1f um routed for a %.1f um box (%.2f)" [lindex $worst 1] [lindex $worst 2] \
    [lindex $worst 3] [lindex $worst 0]]
set over 0
foreach item $detours {
    if {[lindex $item 0] > 1.25} { incr over }
}
puts "nets routed over 1.25 times their box: $over"
set layer_sum 0
dict for {layer length} $layer_totals { incr layer_sum $length }
foreach layer [lsort [dict keys $layer_totals]] {
    puts [format "layer %s %.1f%% of the crossbar's wire" $layer [expr {100.0 * [dict get $layer_totals $layer] / $layer_sum}]]
}
