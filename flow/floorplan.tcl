source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_timing_views
read_verilog $netlist
link_design $top
read_constraints

# area budget
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                incr macro_inputs
            }
        }
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    foreach {flop scan_flop} $scan_flop_map {
        if {[string match ${flop}_* $name] && ![is_sync_first_stage [$inst getName]]} {
            set twin [[ord::get_db] findMaster [string map [list $flop $scan_flop] $name]]
            set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
        }
    }
}
set hold_master [[ord::get_db] findMaster $hold_buffer_master]
set hold_area [expr {$macro_inputs * $hold_buffers_per_macro_input * [master_area $hold_master]}]
set core_area [expr {($cell_area + $scan_growth + $hold_area + $macro_area) / $target_utilization}]

# outline
# the outline was fixed at the RTL freeze from the budget above, so later RTL changes keep it; the budget is
# still reported, as the share of the frozen core that it would fill at the start
set row_height 0.27
set site_width 0.054
set margin $core_margin
set core_height [expr {$frozen_core_rows * $row_height}]
set core_width [expr {$frozen_core_sites * $site_width}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$core_width + 2.0 * $margin}]
set budget_share [expr {$core_area / ($core_width * $core_height)}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set lines [list \
    [format "cell area        %10.1f um2" $cell_area] \
    [format "scan swap growth %10.1f um2" $scan_growth] \
    [format "hold repair      %10.1f um2, %d macro inputs, %d buffers each" $hold_area $macro_inputs $hold_buffers_per_macro_input] \
    [format "macro area       %10.1f um2" $macro_area] \
    [format "budget at %.0f%%   %10.1f um2, %.1f%% of the frozen core" [expr {100 * $target_utilization}] $core_area [expr {100 * $budget_share}]] \
    [format "core             %10.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]] \
    [format "die              %10.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]]
set report [open $build_dir/floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage floorplan
