source flow/common.tcl
load_stage chains

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# a buffer at every port that reaches a cell
# buffer_ports passes by the ports under case analysis, such as scan_mode, which get theirs here
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $cells] == 0 || ([llength $cells] == 1 && [string match BUF* [lindex $cells 0]])} continue
    set name port_buffer_[string map {[ _ ] ""} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name $name -net_name $name
    incr added
}
puts "$added ports buffered by hand"

estimate_parasitics -placement
repair_design

# setup repair
# the placed netlist still has synthesis' ripple adders and unsized drivers into the macro pins,
# and the margin stands for the wires and the clock tree to come
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -repair_tns 100
detailed_placement

# second setup round
# legalization moves the repaired cells, so the worst paths are repaired again on their legal places
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [open $build_dir/placed_timing.rpt w]
puts $report [format "setup wns %.1f ps" [sta::worst_slack -max]]
puts $report [format "setup tns %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "hold wns %.1f ps" [sta::worst_slack -min]]
close $report
check_setup -verbose > $build_dir/placed_checks.rpt
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/placed_paths.rpt
report_checks -path_delay max >> $build_dir/placed_paths.rpt

save_stage placed
