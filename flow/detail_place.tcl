source flow/common.tcl
load_stage chains

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_design

# setup repair
# the placed netlist still has synthesis' ripple adders and unsized drivers into the macro pins,
# and the margin stands for the wires and the clock tree to come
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
