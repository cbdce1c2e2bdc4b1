# integration figures of a routed layout, one line each, for the flow gate
proc integration_lines {} {
    set block [ord::get_db_block]
    set lines {}

    # unconstrained endpoints, in each mode
    # an input that nothing reads is listed by the timer too, and is counted apart; a pin that only a delay
    # limit bounds is constrained
    foreach mode {func shift} {
        set_mode $mode
        set report $::build_dir/unconstrained_$mode.rpt
        check_setup -verbose -unconstrained_endpoints > $report
        set loose 0
        set unread 0
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set port [get_ports -quiet $name]
            if {[llength $port]} {
                set net [[ord::get_db_block] findNet $name]
                if {[get_property $port direction] eq "input" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
                    incr unread
                } else {
                    incr loose
                }
                continue
            }
            set bounded 0
            foreach path [find_timing_paths -path_delay max -to [get_pins $name]] {
                if {[get_property $path slack] ne "INF"} { set bounded 1 }
            }
            if {!$bounded} { incr loose }
        }
        close $channel
        lappend lines "unconstrained endpoints $mode $loose" "unread inputs $mode $unread"
    }
    set_mode func

    # macros placed, fixed, inside the core and apart
    set core [$block getCoreArea]
    set macros {}
    set illegal 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
            && [$box yMax] <= [$core yMax]}]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || !$inside} { incr illegal }
        lappend macros $box
    }
    for {set first 0} {$first < [llength $macros]} {incr first} {
        set one [lindex $macros $first]
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            set other [lindex $macros $second]
            if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] \
                && [$other yMin] < [$one yMax]} { incr illegal }
        }
    }
    lappend lines "macros [llength $macros] illegal $illegal"

    # supply pins without a supply net
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { incr loose }
        }
    }
    lappend lines "unconnected supply pins $loose"

    # signal nets with two or more pins and no wire
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    lappend lines "unrouted nets $unrouted"
    return $lines
}
