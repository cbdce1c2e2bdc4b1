source flow/common.tcl
load_stage grid

# every flop but the first stage of a synchronizer becomes its scan twin
set db [ord::get_db]
set kept {}
set targets {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    foreach {flop scan_flop} $scan_flop_map {
        if {![string match ${flop}_* $name]} continue
        if {[is_sync_first_stage [$inst getName]]} {
            lappend kept [$inst getName]
            break
        }
        lappend targets $inst [$db findMaster [string map [list $flop $scan_flop] $name]]
        break
    }
}

# the scan flops have two more pins, and each flop is made anew under its own name
set block [ord::get_db_block]
foreach {inst scan_master} $targets {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
}
global_connect
set swapped [expr {[llength $targets] / 2}]

# test enables of the clock gates that synthesis added
# synthesis ties them low, which would hold the registers behind them still in shift
set scan_enable_net [[$block findBTerm scan_en] getNet]
set regated 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_enable_net} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {![string match TIELO* [[$driver getMaster] getName]]} {
        error "[$inst getName] takes its test enable from [$driver getName]"
    }
    $pin disconnect
    $pin connect $scan_enable_net
    dict set ties [$driver getName] $driver
    incr regated
}
dict for {name tie} $ties {
    set net [[$tie findITerm L] getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "$regated clock gates moved from a tie cell to scan_en"

# a flop that is neither swapped nor a synchronizer's first stage would leave a hole in the chains
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && [$inst getName] ni $kept} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "swapped $swapped flops, kept [llength $kept] synchronizer first stages: [join $kept {, }]"

save_stage scan
