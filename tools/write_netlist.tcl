foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# taps, fillers, decaps and any other cell without a timing view carry no logic
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && [sta::find_liberty_cell [$master getName]] ne "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "[$inst getName] ([$master getName]) has no timing view but drives [[$iterm getNet] getName]"
        }
    }
    dict incr physical [$master getName]
}
dict for {name count} $physical {
    puts "left out: $count $name"
}
if {$::env(NETLIST) ne ""} {
    write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)
}

# the copy for the equivalence check lacks the ports that the reference lacks
if {[info exists ::env(CHECK_NETLIST)]} {
    foreach bterm [$block getBTerms] {
        if {[regsub {\[.*} [$bterm getName] ""] in $::env(DROP_PORTS)} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog -remove_cells [dict keys $physical] $::env(CHECK_NETLIST)
}
