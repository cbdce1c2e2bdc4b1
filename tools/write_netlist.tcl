read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# taps, fillers and decaps have no logic and no timing view
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)

# the copy for the equivalence check lacks the ports that the reference lacks
if {[info exists ::env(CHECK_NETLIST)]} {
    foreach bterm [$block getBTerms] {
        if {[regsub {\[.*} [$bterm getName] ""] in $::env(DROP_PORTS)} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog -remove_cells [dict keys $physical] $::env(CHECK_NETLIST)
}
