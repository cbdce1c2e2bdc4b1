if {[llength $argv] != 2} {
    puts "usage: tclsh vt_mix.tcl DEF LIMIT_PCT"
    exit 1
}
lassign $argv def limit

if {[catch {open $def} channel]} {
    puts "vt mix: cannot read $def"
    exit 1
}

# taps, fillers and decaps carry no logic and take whatever Vt fills the row, so they are not counted
set physical {TAPCELL* FILLER* DECAP*}

set section none
set declared -1
set seen 0
foreach vt {L R SL} { set count($vt) 0 }
set skipped 0
set macros 0
set pending ""

while {[gets $channel line] >= 0} {
    if {$section eq "none"} {
        if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} { set section components }
        continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set section done
        break
    }

    # a component may run over several lines up to its semicolon
    append pending " " $line
    if {[string first ";" $line] < 0} continue
    set item [string trim $pending]
    set pending ""
    if {![regexp {^-\s+(\S+)\s+(\S+)} $item -> name master]} {
        puts "vt mix: unparsed component: [string range $item 0 120]"
        exit 1
    }
    incr seen
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        incr macros
        continue
    }
    set is_physical 0
    foreach pattern $physical {
        if {[string match $pattern $master]} { set is_physical 1 }
    }
    if {$is_physical} {
        incr skipped
        continue
    }
    incr count($vt)
}
close $channel

if {$section ne "done"} {
    puts "vt mix: $def has no complete COMPONENTS section"
    exit 1
}
if {$seen != $declared} {
    puts "vt mix: $def declares $declared components and lists $seen"
    exit 1
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
if {$cells == 0} {
    puts "vt mix: no standard cells in $def"
    exit 1
}

set share [expr {100.0 * $count(SL) / $cells}]
puts [format "vt mix: LVT %d, RVT %d, SLVT %d of %d standard cells (%d taps, fillers and decaps and %d macros not counted)" \
    $count(L) $count(R) $count(SL) $cells $skipped $macros]
puts [format "vt mix: SLVT %.1f%% of standard cells (limit %s%%)" $share $limit]
if {$share > $limit} {
    puts "vt mix: the SLVT share is over the limit"
    exit 1
}
