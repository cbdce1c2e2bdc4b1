source flow/common.tcl
load_stage macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [from_dbu [$core xMin]]
set core_width [from_dbu [$core dx]]
set die [$block getDieArea]
set die_middle [from_dbu [expr {([$die yMin] + [$die yMax]) / 2}]]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# host stream on the north edge
set_io_pin_constraint -pin_names [port_names host_t*] -region top:*

# rails on the south edge, one segment each, rail 0 at the west end
set segment [expr {$core_width / $rail_count}]
set rail_pins 0
for {set rail 0} {$rail < $rail_count} {incr rail} {
    set names [list rail_desc_valid\[$rail\] rail_link_up\[$rail\] rail_desc_ready\[$rail\] \
        rail_credit_valid\[$rail\] rail_cpl_valid\[$rail\]]
    for {set bit [expr {128 * $rail}]} {$bit < 128 * ($rail + 1)} {incr bit} { lappend names rail_desc_data\[$bit\] }
    for {set bit [expr {4 * $rail}]} {$bit < 4 * ($rail + 1)} {incr bit} { lappend names rail_credit_count\[$bit\] }
    for {set bit [expr {24 * $rail}]} {$bit < 24 * ($rail + 1)} {incr bit} { lappend names rail_cpl_data\[$bit\] }
    set left [expr {$core_left + $rail * $segment}]
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $left [expr {$left + $segment}]]
    set rail_pins [expr {$rail_pins + [llength $names]}]
}
if {$rail_pins != [llength [get_ports rail_*]]} {
    error "rail segments hold $rail_pins of [llength [get_ports rail_*]] rail ports"
}

# pin capacity of one rail segment on the vertical pin layers
set per_segment [expr {$rail_pins / $rail_count}]
set capacity 0
foreach layer $pin_layers_vertical {
    set pitch [from_dbu [[[ord::get_db_tech] findLayer $layer] getPitch]]
    incr capacity [expr {int($segment / max($pitch, $pin_min_distance))}]
}
puts [format "rail segment %.2f um: %d pins, room for %d on %s" $segment $per_segment $capacity [join $pin_layers_vertical " and "]]
if {$per_segment > $capacity} {
    error "rail pins do not fit their segments"
}

# clocks at the middle of the west edge, the rest of the west edge for ahb, resets and scan
set clock_band [format "left:%.3f-%.3f" [expr {$die_middle - 5.0}] [expr {$die_middle + 5.0}]]
set_io_pin_constraint -pin_names {core_clk fabric_clk} -region $clock_band
set_io_pin_constraint -pin_names [port_names {ahb_* core_rst_n fabric_rst_n scan_*}] -region left:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_min_distance -corner_avoidance 2.0

save_stage pins
