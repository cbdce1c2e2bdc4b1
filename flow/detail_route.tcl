source flow/common.tcl
source flow/corners.tcl
load_corner_stage global_route

# fill ahead of the route, so that the router sees the fillers and no decap lands beside a wire afterwards
filler_placement $filler_masters
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set faults [check_wiring]
global_connect

# the database is written ahead of extraction, which drops the router's patches
save_stage routed

extract_parasitics -for_timing -ext_model_file $extraction_rules
read_mode_constraints
write_lines $build_dir/detail_route.rpt [list "router violations $violations" "wiring faults $faults" \
    "detailed route, extracted" {*}[timing_lines]]
