source flow/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [from_dbu [$core xMin]]
set core_bottom [from_dbu [$core yMin]]
set core_width [from_dbu [$core dx]]
set core_height [from_dbu [$core dy]]
set core_top [expr {$core_bottom + $core_height}]

# macros by kind and index
set srams {}
set ledgers {}
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $sram_master} {
        dict set srams [unit_index $name bank] [sram_half $name] $inst
    } elseif {$master eq $ledger_master} {
        dict set ledgers [unit_index $name {bank ledger}] $inst
    } elseif {$master eq $table_master} {
        dict set tables [unit_index $name {rail table}] $inst
    }
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
    foreach half {lo hi} {
        if {![dict exists $srams $bank $half]} { error "bank $bank has no $half SRAM" }
    }
    if {![dict exists $ledgers $bank]} { error "bank $bank has no ledger" }
}
for {set rail 0} {$rail < $rail_count} {incr rail} {
    if {![dict exists $tables $rail]} { error "rail $rail has no outstanding table" }
}

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [from_dbu [$sram getWidth]]
set sram_height [from_dbu [$sram getHeight]]
set ledger [[ord::get_db] findMaster $ledger_master]
set ledger_width [from_dbu [$ledger getWidth]]
set ledger_height [from_dbu [$ledger getHeight]]
set table [[ord::get_db] findMaster $table_master]
set table_width [from_dbu [$table getWidth]]
set table_height [from_dbu [$table getHeight]]

# bands
array set height [band_heights $core_height $sram_height]
set sram_top [expr {$core_top - $height(ingress)}]
set sram_bottom [expr {$sram_top - $sram_height}]
if {$height(read) < $ledger_height + 2 * $macro_halo} {
    error [format "read band of %.1f um cannot hold the ledgers" $height(read)]
}
if {$height(rail) < $table_height + $macro_halo} {
    error [format "rail band of %.1f um cannot hold the outstanding tables" $height(rail)]
}

# sram row
# each bank is lo with its pins east, a channel, then hi with its pins west
set row_macros [expr {2 * $bank_count * $sram_width + ($bank_count - 1) * $sram_back_gap}]
set channel [expr {($core_width - $row_macros) / $bank_count}]
if {$channel < $min_channel_width} {
    error [format "SRAM row does not fit: channel %.2f um, %.2f um needed" $channel $min_channel_width]
}
set bank_pitch [expr {2 * $sram_width + $channel + $sram_back_gap}]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set x [expr {$core_left + $bank * $bank_pitch}]
    place_macro -macro_name [[dict get $srams $bank lo] getName] -location [list $x $sram_bottom] -orientation MY
    place_macro -macro_name [[dict get $srams $bank hi] getName] -location [list [expr {$x + $sram_width + $channel}] $sram_bottom] -orientation R0
    set channel_center($bank) [expr {$x + $sram_width + $channel / 2.0}]
}

# ledgers below each hi SRAM and flush with its back, which leaves the channel's foot to the read register
set ledger_y [expr {$sram_bottom - $macro_halo - $ledger_height}]
dict for {bank inst} $ledgers {
    set x [expr {$core_left + $bank * $bank_pitch + 2 * $sram_width + $channel - $ledger_width}]
    place_macro -macro_name [$inst getName] -location [list $x $ledger_y] -orientation R0
}

# outstanding tables in their rail's pin segment
# each table's west edge, which holds its M4 pins, stands half a wire east of an M5 track, so that no M5 track
# runs over the pins: a via dropped inside a pin needs an M4 patch that reaches the table's own supply rails
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set access_layer [[ord::get_db_tech] findLayer $table_access_layer]
set tracks [[$block findTrackGrid $access_layer] getGridX]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_origin}]
set pin_edge [expr {$track_origin + [$access_layer getWidth] / 2}]
set segment [expr {$core_width / $rail_count}]
dict for {rail inst} $tables {
    set x [expr {($core_left + ($rail + 0.5) * $segment - $table_width / 2.0) * $dbu}]
    set x [expr {round(($x - $pin_edge) / $track_pitch) * $track_pitch + $pin_edge}]
    place_macro -macro_name [$inst getName] -location [list [from_dbu $x] $core_bottom] -orientation R0 -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# channels
# rows narrower than a channel are dropped, which keeps cells out of the channels, and soft blockages keep
# the mouths clear for the SRAM wires
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set left [expr {$channel_center($bank) - $channel / 2.0}]
    set right [expr {$channel_center($bank) + $channel / 2.0}]
    create_blockage -region [list $left $sram_top $right [expr {$sram_top + $channel_mouth_depth}]] -soft
    create_blockage -region [list $left [expr {$sram_bottom - $channel_mouth_depth}] $right $sram_bottom] -soft
}

# rows, halos and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel

set lines [list [format "channel %.3f um, bank pitch %.3f um" $channel $bank_pitch]]
foreach {band share} $band_shares {
    lappend lines [format "%-8s band %6.2f um" $band $height($band)]
}
lappend lines [format "sram row %6.2f to %.2f um" $sram_bottom $sram_top]
set report [open $build_dir/macros.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage macros
