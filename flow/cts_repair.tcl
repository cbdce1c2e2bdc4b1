source flow/common.tcl
source flow/corners.tcl
load_corner_stage cts

estimate_parasitics -placement
read_mode_constraints
estimate_parasitics -placement
set lines [list "after the tree" {*}[timing_lines]]

repair_design
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
lappend lines "after setup repair" {*}[timing_lines]

# hold at macro inputs, with delay cells
# a hold exception in both modes keeps every other end out of this pass, and is taken off for the next one
set register_ends {}
foreach pin [all_registers -data_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} { lappend register_ends $pin }
}
foreach mode {shift func} {
    set_mode $mode
    set_false_path -hold -to $register_ends
    set_false_path -hold -to [all_outputs]
}
unset_dont_use $hold_delay_cells
set names [snapshot]
repair_timing -hold -hold_margin $hold_margin
set macro_hold [added_since $names]
foreach mode {shift func} {
    set_mode $mode
    unset_path_exceptions -hold -to $register_ends
    unset_path_exceptions -hold -to [all_outputs]
}
set_dont_use $hold_delay_cells

# hold everywhere else, with buffers
set names [snapshot]
repair_timing -hold -hold_margin $hold_margin
set other_hold [added_since $names]
set port_hold [repair_port_hold]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
lappend lines "after hold repair" {*}[timing_lines]
lappend lines "hold cells at macro inputs: [total $macro_hold] ($macro_hold)"
lappend lines "hold cells elsewhere: [total $other_hold] ($other_hold)"
lappend lines "hold cells on port paths: [total $port_hold] ($port_hold)"
lappend lines "hold cells at scan inputs: [scan_input_hold_cells]"
lappend lines "instances: [llength [[ord::get_db_block] getInsts]]"
write_lines $build_dir/cts_repair.rpt $lines

save_stage cts_repaired
