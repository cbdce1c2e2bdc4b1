source flow/common.tcl
source flow/corners.tcl
load_corner_stage cts_repaired

set block [ord::get_db_block]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
read_mode_constraints
estimate_parasitics -global_routing
set lines [list "global route" {*}[timing_lines]]

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set names [snapshot]
repair_timing -hold -hold_margin $route_hold_margin
set route_hold [added_since $names]
set port_hold [repair_port_hold]
detailed_placement
global_route -end_incremental
check_placement -verbose
write_guides $build_dir/route.guide
estimate_parasitics -global_routing
lappend lines "after repair" {*}[timing_lines]
lappend lines "antenna violations [check_antennas]"
lappend lines "hold cells: [total $route_hold] ($route_hold)"
lappend lines "hold cells on port paths: [total $port_hold] ($port_hold)"
lappend lines "hold cells at scan inputs, all stages: [scan_input_hold_cells]"
lappend lines "instances: [llength [$block getInsts]]"

# crossbar band usage on its horizontal layers, from the guides
set sram_bottom 1e9
set sram_top -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set sram_bottom [expr {min($sram_bottom, [from_dbu [[$inst getBBox] yMin]])}]
    set sram_top [expr {max($sram_top, [from_dbu [[$inst getBBox] yMax]])}]
}
set core [$block getCoreArea]
set heights [band_heights [from_dbu [$core dy]] [expr {$sram_top - $sram_bottom}]]
set band_top [expr {$sram_bottom - [dict get $heights read]}]
set band_bottom [expr {$band_top - [dict get $heights crossbar]}]
set band_left [from_dbu [$core xMin]]
set band_right [from_dbu [$core xMax]]
set grid [[$block getGCellGrid] getGridY]
set gcell [from_dbu [expr {[lindex $grid 1] - [lindex $grid 0]}]]

set guides [open $build_dir/route.guide]
set used {}
foreach layer $crossbar_layers { dict set used $layer 0.0 }
set net ""
while {[gets $guides line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] != 5} continue
    lassign $words x1 y1 x2 y2 layer
    if {$layer ni $crossbar_layers} continue
    set left [expr {max([from_dbu $x1], $band_left)}]
    set right [expr {min([from_dbu $x2], $band_right)}]
    set bottom [expr {max([from_dbu $y1], $band_bottom)}]
    set top [expr {min([from_dbu $y2], $band_top)}]
    if {$right <= $left || $top <= $bottom} continue
    dict set used $layer [expr {[dict get $used $layer] + ($right - $left) * max(1, round(($top - $bottom) / $gcell))}]
}
close $guides
lappend lines [format "crossbar band %.1f to %.1f um" $band_bottom $band_top]
foreach layer $crossbar_layers {
    set pitch [from_dbu [[[ord::get_db_tech] findLayer $layer] getPitch]]
    set capacity [expr {($band_right - $band_left) * ($band_top - $band_bottom) / $gcell * floor($gcell / $pitch)}]
    set usage [expr {100.0 * [dict get $used $layer] / $capacity}]
    lappend lines [format "%s usage %.1f%% (limit %.0f%%)" $layer $usage $crossbar_usage_limit]
}
write_lines $build_dir/global_route.rpt $lines

save_stage global_route
