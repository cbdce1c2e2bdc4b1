source flow/common.tcl
load_stage scan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [from_dbu [$core xMin]]
set core_right [from_dbu [$core xMax]]
set core_bottom [from_dbu [$core yMin]]
set core_top [from_dbu [$core yMax]]
set core_width [from_dbu [$core dx]]

# sram row and bank tiles, from the placed macros
# each bank's tile reaches halfway to its neighbours, the outer tiles to the core edge
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    dict set srams [unit_index [$inst getName] bank] [sram_half [$inst getName]] [$inst getBBox]
}
set sram_bottom [from_dbu [[dict get $srams 0 lo] yMin]]
set sram_top [from_dbu [[dict get $srams 0 lo] yMax]]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set lo_left($bank) [from_dbu [[dict get $srams $bank lo] xMin]]
    set hi_right($bank) [from_dbu [[dict get $srams $bank hi] xMax]]
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set previous [expr {$bank - 1}]
    set next [expr {$bank + 1}]
    set tile_left($bank) [expr {$bank == 0 ? $core_left : ($hi_right($previous) + $lo_left($bank)) / 2}]
    set tile_right($bank) [expr {$next == $bank_count ? $core_right : ($hi_right($bank) + $lo_left($next)) / 2}]
}

# bands
set heights [band_heights [expr {$core_top - $core_bottom}] [expr {$sram_top - $sram_bottom}]]
set read_bottom [expr {$sram_bottom - [dict get $heights read]}]
set crossbar_bottom [expr {$read_bottom - [dict get $heights crossbar]}]
set segment [expr {$core_width / $rail_count}]

# a region is a box cut into stripes of rows, and the stripes between are left to the cells of no region,
# because the placer closes a region to all other cells
proc region {name left bottom right top} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows_bottom [[lindex [$block getRows] 0] getOrigin]
    set stripe [expr {$::region_stripe_rows * $row_height}]
    set region [odb::dbRegion_create $block $name]
    set x1 [expr {round($left * $dbu)}]
    set x2 [expr {round($right * $dbu)}]
    set y_top [expr {round($top * $dbu)}]
    set y [expr {round($bottom * $dbu)}]
    set y [expr {[lindex $rows_bottom 1] + int(ceil(double($y - [lindex $rows_bottom 1]) / $row_height)) * $row_height}]
    for {} {$y + $stripe <= $y_top} {incr y [expr {2 * $stripe}]} {
        odb::dbBox_create $region $x1 $y $x2 [expr {$y + $stripe}]
    }
    set ::groups($name) [odb::dbGroup_create $region $name]
    set ::members($name) 0
    set ::bounds($name) [list $left $bottom $right $top]
}

# north band, above each bank, with the sequencer at the centre
set middle [expr {$core_left + $core_width / 2}]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set left $tile_left($bank)
    set right $tile_right($bank)
    if {$right > $middle - $sequencer_width / 2 && $right <= $middle + 1.0} { set right [expr {$middle - $sequencer_width / 2}] }
    if {$left < $middle + $sequencer_width / 2 && $left >= $middle - 1.0} { set left [expr {$middle + $sequencer_width / 2}] }
    region bank_state_$bank $left $sram_top $right $core_top
}
region sequencer [expr {$middle - $sequencer_width / 2}] $sram_top [expr {$middle + $sequencer_width / 2}] $core_top

# read band, each bank's tile centred on its channel's foot
for {set bank 0} {$bank < $bank_count} {incr bank} {
    region bank_read_$bank $tile_left($bank) $read_bottom $tile_right($bank) $sram_bottom
}

# crossbar band, the second stage and drains over each rail, the register block at the west end
region registers $core_left $crossbar_bottom [expr {$core_left + $register_block_width}] $read_bottom
for {set rail 0} {$rail < $rail_count} {incr rail} {
    set left [expr {$rail == 0 ? $core_left + $register_block_width : $core_left + $rail * $segment}]
    region crossbar_$rail $left $crossbar_bottom [expr {$core_left + ($rail + 1) * $segment}] $read_bottom
}

# rail band, in each pin segment
for {set rail 0} {$rail < $rail_count} {incr rail} {
    region rail_$rail [expr {$core_left + $rail * $segment}] $core_bottom \
        [expr {$core_left + ($rail + 1) * $segment}] $crossbar_bottom
}

# registers by name
proc group_of {name} {
    if {[regexp {^u_ingress\.(?:entry|occ|rd_ptr|wr_ptr)\[(\d+)\]} $name -> bank]} { return bank_state_$bank }
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.(?:count|wptr|rptr|local_index|next_\w+|any_present|state_changed_q|rd_go_\w+)} $name -> bank]} {
        return bank_state_$bank
    }
    if {[regexp {^u_sequencer\.} $name]} { return sequencer }
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.(?:rd_data|rd_target|rd_valid|read_\w+)} $name -> bank]} { return bank_read_$bank }
    if {[regexp {^u_crossbar\.bank_data_q\[(\d+)\]} $name -> bank]} { return bank_read_$bank }
    if {[regexp {^u_crossbar\.select_q\[(\d+)\]} $name -> bit]} { return bank_read_[expr {$bit / $::rail_count}] }
    if {[regexp {^g_ledger\[(\d+)\]\.} $name -> bank]} { return bank_read_$bank }
    if {[regexp {^u_crossbar\.xb_data\[(\d+)\]} $name -> bit]} { return crossbar_[expr {$bit / 128}] }
    if {[regexp {^u_crossbar\.xb_valid\[(\d+)\]} $name -> rail]} { return crossbar_$rail }
    if {[regexp {^u_tracker\.g_rail\[(\d+)\]\.} $name -> rail]} { return crossbar_$rail }
    if {[regexp {^(?:u_regs|u_core_reset|u_fabric_reset)\.} $name]} { return registers }
    if {[regexp {^g_rail\[(\d+)\]\.} $name -> rail]} { return rail_$rail }
    return ""
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set group [group_of [string map {\\ ""} [$inst getName]]]
    if {$group eq ""} continue
    $groups($group) addInst $inst
    incr members($group)
}

set lines {}
foreach name [lsort -dictionary [array names groups]] {
    if {$members($name) == 0} { error "region $name holds no register" }
    lassign $bounds($name) left bottom right top
    lappend lines [format "%-14s %5d registers  %7.2f %7.2f %7.2f %7.2f" $name $members($name) $left $bottom $right $top]
}
set report [open $build_dir/regions.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage regions
