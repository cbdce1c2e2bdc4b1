source flow/common.tcl
source flow/corners.tcl
source flow/integration_checks.tcl
load_corner_stage routed

set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir

save_stage final
write_def $final_dir/$top.def

# netlist without taps and fillers, which have no logic
set physical {}
set physical_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        dict set physical [$master getName] 1
        incr physical_count
    }
}
write_verilog -remove_cells [dict keys $physical] $final_dir/$top.v
write_sdc $final_dir/$top.sdc

# parasitics, one file a corner, read back for each scene of both modes
# the kit has one set of extraction rules, so both files hold the same values. Connection faults only warn, so
# that a route with router violations left still gets its parasitics
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
foreach corner $corners {
    write_spef $final_dir/${top}_$corner.spef
}
foreach scene [timing_scenes] {
    read_spef -corner $scene $final_dir/${top}_[string map {shift_ {}} $scene].spef
}
read_mode_constraints

set instances [llength [$block getInsts]]
set lines [list "instances $instances, of which [expr {$instances - $physical_count}] are logic, clock and repair cells" \
    {*}[timing_lines] {*}[integration_lines]]
write_lines $build_dir/final.rpt $lines
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $build_dir/final.rpt
}
foreach scene [timing_scenes] {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5 >> $build_dir/final.rpt
}

# hand-off constraints of both modes, with the port budgets at this layout's mean clock arrival
# the functional file holds scan enable at 0 again and drops the flow's setup exception on it, so that it is the
# functional constraints as signed off
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -setup -from [get_ports scan_en]
write_sdc $final_dir/${top}_func.sdc
set_mode shift
write_sdc $final_dir/${top}_shift.sdc
set_mode func
