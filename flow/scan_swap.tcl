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
