source flow/common.tcl

# hand-off views of the final layout, one corner a session
# with both corners loaded, the fast model took the slow clock-to-output and hid hold at the next level up
set corner $::env(VIEW_CORNER)
set final_dir $build_dir/final
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb
# the kit has one set of extraction rules, so the typical model takes the slow corner's parasitics
read_spef $final_dir/${top}_[expr {$corner eq "typical" ? "slow" : $corner}].spef

# the constraints without their input driver, which the model would otherwise count into every arc
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_as_read
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_as_read set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner $final_dir/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $final_dir/$top.lef
}
