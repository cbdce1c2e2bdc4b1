source flow/common.tcl
source flow/corners.tcl
load_corner_stage placed 0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set center_x [from_dbu [expr {([$die xMin] + [$die xMax]) / 2}]]
set row_height [from_dbu [[[lindex [$block getRows] 0] getSite] getHeight]]

set sram_bottom 1e9
set sram_top -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set sram_bottom [expr {min($sram_bottom, [from_dbu [[$inst getBBox] yMin]])}]
    set sram_top [expr {max($sram_top, [from_dbu [[$inst getBBox] yMax]])}]
}
set sram_middle [expr {($sram_bottom + $sram_top) / 2}]

# unit clock gates beside the root
# each gate goes to the middle of the die on the side of the SRAM row that holds most of its registers,
# so that an idle unit leaves only the trunk and the gates' clock pins toggling
# in order of name, or of place from west to east
proc line_up {gates side {order name}} {
    if {$side eq "north"} {
        set y [expr {$::sram_top + 2 * $::macro_halo}]
    } else {
        set y [expr {$::sram_bottom - 2 * $::macro_halo - $::row_height}]
    }
    set x [expr {$::center_x - [llength $gates] * $::unit_gate_spacing / 2}]
    if {$order eq "name"} {
        set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
    } else {
        set gates [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $gates]
    }
    foreach inst $gates {
        $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $::unit_gate_spacing}]
    }
    puts "[llength $gates] unit clock gates $side of the SRAM row"
}

set north {}
set south {}
foreach inst [$block getInsts] {
    if {![string match $unit_clock_gate_pattern [$inst getName]]} continue
    set sum 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sum [expr {$sum + [from_dbu [lindex [$iterm getAvgXY] 2]]}]
        incr count
    }
    if {$count && $sum / $count > $sram_middle} { lappend north $inst } else { lappend south $inst }
}
line_up $north north
line_up $south south
detailed_placement
set unit_gates [concat $north $south]

# macro clock pins off the tree
# the tree builder puts macros on a tree of their own, which clocks them far from their unit's registers;
# they are hung on their unit's register tree once it is built
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "[llength $macro_clocks] macro clock pins held off the tree"

# root
# the root buffer stands in the middle of the die below the SRAM row; the builder buffers the port's wire to it
# but keeps the root itself
set root_y [expr {$sram_bottom - 2 * $macro_halo}]
set port_net [[$block findBTerm core_clk] getNet]
set root [insert_buffer -net [$port_net getName] -buffer_cell $clock_root_buffer -location [list $center_x $root_y] \
    -buffer_name clock_root -net_name clock_root]
set_dont_touch [get_cells [$root getName]]
set root_net [[$root findITerm Y] getNet]
detailed_placement

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# small trees
# the builder can leave a clock of a few registers without a tree, which sign-off does not accept
foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell $small_tree_buffer -buffer_name ${port}_tree -net_name ${port}_tree
        puts "$port had no tree and got a buffer"
    }
}
detailed_placement

# scan chains by clock leaf
# the chains were stitched by location before the tree, which left neighbours on different leaves and their
# shift paths short of hold. Each chain keeps its flops and its ends, and now takes them leaf by leaf.
# repair also drives data nets with clock inverters (CKINVDC), so those count as repeaters too
proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# the scan input that a net reaches, directly or through the buffers and inverter pairs that repair put on it
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_repeater [$iterm getInst]]} continue
        set load [scan_load [[[$iterm getInst] findITerm Y] getNet]]
        if {$load ne ""} { return $load }
    }
    return ""
}

proc chain_flops {net} {
    set flops {}
    set load [scan_load $net]
    while {$load ne ""} {
        set flop [$load getInst]
        lappend flops $flop
        set load [scan_load [[$flop findITerm QN] getNet]]
    }
    return $flops
}

# the pin on a chain's last net that leads, through buffers and inverters alone, to its scan output
proc chain_tail {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_repeater $inst]} continue
        if {[chain_tail [[$inst findITerm Y] getNet] $port] ne ""} { return $iterm }
    }
    return ""
}

proc leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr changes }
        set previous $leaf
    }
    return $changes
}

set chain_lines {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [chain_flops [[$block findBTerm scan_in\[$chain\]] getNet]]
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set tail [chain_tail [[[lindex $flops end] findITerm QN] getNet] scan_out\[$chain\]]
    set before [leaf_changes $flops]

    # leaves in the order of their flops' mean place along the old chain
    set leaves {}
    set index 0
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
        incr index
    }
    set ranked {}
    dict for {leaf members} $leaves {
        set sum [tcl::mathop::+ 0 {*}[lmap member $members { lindex $member 0 }]]
        lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }
    set ordered {}
    foreach group [lsort -real -index 0 $ranked] {
        foreach member [lindex $group 1] { lappend ordered [lindex $member 1] }
    }

    # the last flop stays last, so that the path to the scan output is never moved.
    # Repair can share an inverter between that path and functional loads, and moving the inverter's input
    # to another flop changed the function.
    set last [lindex $flops end]
    set ordered [lsearch -all -inline -not -exact $ordered $last]
    lappend ordered $last

    set previous $head
    foreach flop $ordered {
        set scan_in [$flop findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    if {[[$tail getNet] getName] ne [$previous getName]} {
        error "chain $chain: the scan output path left its last flop"
    }
    lappend chain_lines [format "chain %2d %5d flops on %4d leaves, %5d leaf changes before, %4d after" \
        $chain [llength $ordered] [dict size $leaves] $before [leaf_changes [chain_flops $head]]]
}

# repeaters that served only the old links
set removed 0
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set swept 1
    }
}
lappend chain_lines "$removed repeaters of the old links removed"
write_lines $build_dir/scan_order.rpt $chain_lines
estimate_parasitics -placement

proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# buffered nets below a clock net, and the register clock pins that they reach
proc clock_subtree {net} {
    set nets [list $net]
    set registers {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match macro_clock_buffer_* [[$iterm getInst] getName]] ||
                [string match macro_clock_feeder_* [[$iterm getInst] getName]] ||
                [string match macro_clock_delay_* [[$iterm getInst] getName]]} continue
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend registers $iterm
            }
        }
    }
    list $nets $registers
}

# up to 32 registers spread over the list, which holds the shallow leaves first
proc register_sample {registers} {
    set step [expr {max(1, [llength $registers] / 32)}]
    set sample {}
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
        lappend sample [lindex $registers $index]
    }
    return $sample
}

proc mean_arrival {iterms corner} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [rise_arrival [sta_pin $iterm] $corner]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    expr {$count ? $sum / $count : ""}
}

# unit clock gates onto the root
# the builder balances the units by buffers between the root and each gate. The gates move beside the root,
# one buffer below it, and each gets the same delay back as a chain of buffers below it, which stops with its unit.
estimate_parasitics -placement
set gate_plans {}
foreach gate $unit_gates {
    lassign [clock_subtree [[$gate findITerm GCLK] getNet]] nets registers
    set sample [register_sample $registers]
    lappend gate_plans [list $gate $sample [mean_arrival $sample slow] [$gate getLocation]]
}

set removed 0
foreach gate $unit_gates {
    set input [$gate findITerm CLK]
    set net [$input getNet]
    $input disconnect
    $input connect $root_net
    while {[$net getName] ne [$root_net getName] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set buffer [[driver $net] getInst]
        set upper [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $upper
    }
}

set north {}
set south {}
foreach gate $unit_gates {
    if {[from_dbu [lindex [$gate getLocation] 1]] > $sram_middle} { lappend north $gate } else { lappend south $gate }
}
line_up $north north x
line_up $south south x
puts "$removed buffers above the unit clock gates removed"

# the gates share buffers by eight along their rows, since the root cannot drive all their clock pins within
# the slew limit
set trunk_index 0
foreach side {north south} {
    set row [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [set $side]]
    for {set first 0} {$first < [llength $row]} {incr first $unit_gates_per_buffer} {
        set group [lrange $row $first [expr {$first + $unit_gates_per_buffer - 1}]]
        set name unit_clock_trunk_$trunk_index
        incr trunk_index
        set trunk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
        set trunk_net [odb::dbNet_create $block ${name}_net]
        $trunk_net setSigType CLOCK
        [$trunk_buffer findITerm A] connect $root_net
        [$trunk_buffer findITerm Y] connect $trunk_net
        set x [expr {([lindex [[lindex $group 0] getLocation] 0] + [lindex [[lindex $group end] getLocation] 0]) / 2}]
        set y [lindex [[lindex $group 0] getLocation] 1]
        $trunk_buffer setLocation $x [expr {$side eq "north" ? $y + round($row_height * $dbu) : $y - round($row_height * $dbu)}]
        $trunk_buffer setPlacementStatus PLACED
        $trunk_buffer setDoNotTouch 1
        foreach gate $group {
            set input [$gate findITerm CLK]
            $input disconnect
            $input connect $trunk_net
        }
    }
}
detailed_placement

proc add_link {gate master name} {
    set output [$gate findITerm GCLK]
    set lower [$output getNet]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    set upper [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $upper setSigType CLOCK
    $output disconnect
    $output connect $upper
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $lower
    $buffer setPlacementStatus PLACED
    return $buffer
}

# other loads that hang above the link, such as macro clock buffers, move down with it
proc drop_link {gate buffer} {
    set output [$gate findITerm GCLK]
    set upper [$output getNet]
    set lower [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$upper getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne [$buffer getName]} { lappend loads $iterm }
    }
    $output disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $upper
    $output connect $lower
    foreach iterm $loads {
        $iterm connect $lower
    }
}

# links evenly from the gate to where the builder had put it, near the unit's first branches
proc spread_chain {chain from to} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set count [llength $chain]
    set index 1
    foreach buffer $chain {
        $buffer setLocation [expr {$from_x + ($to_x - $from_x) * $index / $count}] \
            [expr {$from_y + ($to_y - $from_y) * $index / $count}]
        incr index
    }
}

# chains of one link and more are tried, since a short one leaves a long wire, and the one that gives the
# unit's registers their arrival in the built tree is kept
proc chain_arrival {gate chain from to sample} {
    spread_chain $chain $from $to
    detailed_placement
    estimate_parasitics -placement
    mean_arrival $sample slow
}

# the top link, or the gate where the chain is empty, is sized to come nearest
proc size_top {gate chain sample target} {
    if {[llength $chain]} {
        set top [lindex $chain 0]
        set names $::clock_buffers
    } else {
        set top $gate
        set names $::unit_gate_sizes
    }
    estimate_parasitics -placement
    set best [list [expr {abs([mean_arrival $sample slow] - $target)}] [$top getMaster]]
    foreach name $names {
        set master [[ord::get_db] findMaster $name]
        if {$master eq [$top getMaster]} continue
        $top swapMaster $master
        estimate_parasitics -placement
        set miss [expr {abs([mean_arrival $sample slow] - $target)}]
        if {$miss < [lindex $best 0]} { set best [list $miss $master] }
    }
    $top swapMaster [lindex $best 1]
}

set link_master [[ord::get_db] findMaster $unit_chain_buffer]
set bottom_master [[ord::get_db] findMaster $unit_chain_driver]
set link_index 0
set chains {}
foreach plan $gate_plans {
    lassign $plan gate sample target old_location
    set from [$gate getLocation]
    set travel [from_dbu [expr {abs([lindex $from 0] - [lindex $old_location 0]) + abs([lindex $from 1] - [lindex $old_location 1])}]]
    set chain {}
    set arrival [chain_arrival $gate $chain $from $old_location $sample]
    set best [list [expr {abs($arrival - $target)}] 0]
    set previous $arrival
    while {[llength $chain] < $unit_chain_limit} {
        set master [expr {[llength $chain] && $travel < $unit_chain_travel ? $link_master : $bottom_master}]
        set chain [linsert $chain 0 [add_link $gate $master unit_clock_chain_$link_index]]
        incr link_index
        set arrival [chain_arrival $gate $chain $from $old_location $sample]
        if {abs($arrival - $target) < [lindex $best 0]} { set best [list [expr {abs($arrival - $target)}] [llength $chain]] }
        if {$arrival > $target && $arrival > $previous && [llength $chain] >= 3} break
        set previous $arrival
    }
    while {[llength $chain] > [lindex $best 1]} {
        drop_link $gate [lindex $chain 0]
        set chain [lrange $chain 1 end]
    }
    set arrival [chain_arrival $gate $chain $from $old_location $sample]
    size_top $gate $chain $sample $target
    dict set chains [$gate getName] [list $gate $chain $target $sample $from $old_location]
}
detailed_placement
estimate_parasitics -placement

# one arrival for every unit
# a unit whose gate now lies far from its registers, such as the ingress, cannot come as early as the builder
# had it, so the others are slowed to the latest one, which takes the skew between units out of their paths
set unit_target 0.0
dict for {name plan} $chains {
    lassign $plan gate chain target sample
    set unit_target [expr {max($unit_target, $target, [mean_arrival $sample slow])}]
}
dict for {name plan} $chains {
    dict set chains $name [lreplace $plan 2 2 $unit_target]
}
puts [format "unit clock target %.1f ps at the slow corner" $unit_target]

# macro clock buffers
# each pin gets a buffer of its own beside the macro, legalized before its branch is picked: the channels have
# no rows, and a buffer moved out of one after the choice would miss the lead
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
set index 0
foreach item $macro_clocks {
    set pin [lindex $item 0]
    set box [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - 2 * $dbu : [$box xMax] + $dbu}]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block macro_clock_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    $pin connect $buffer_net
    lappend macro_buffers $buffer
    incr index
}
detailed_placement
estimate_parasitics -placement

# worst setup slack at the slow corner over a macro's data, address and control inputs
proc macro_input_setup {macro} {
    set worst ""
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getName] in $::macro_clock_pins || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta_pin $iterm] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

proc distance {iterm inst} {
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    from_dbu [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

# the unit gate above a net, through the chain
proc unit_gate {net} {
    set inst [[driver $net] getInst]
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set inst [[driver [[$inst findITerm A] getNet]] getInst]
    }
    return $inst
}

# macro clock pins onto their unit's tree
# each buffer is fed from the branch or chain link whose arrival leads the unit's registers by the window; that
# turns most of the macros' input hold into setup margin on their address and data paths
lassign $macro_clock_lead lead_least lead_most
set lead_middle [expr {($lead_least + $lead_most) / 2.0}]
set unit_taps {}
set macro_lines {}
set misses 0
foreach item $macro_clocks buffer $macro_buffers {
    lassign $item pin unit_net
    set gate [unit_gate $unit_net]
    if {![dict exists $unit_taps [$gate getName]]} {
        lassign [clock_subtree [[$gate findITerm GCLK] getNet]] nets registers
        set taps {}
        if {[llength [lindex [dict get $chains [$gate getName]] 1]]} { set nets [lrange $nets 1 end] }
        foreach net $nets {
            lappend taps [list $net [driver $net] [rise_arrival [sta_pin [driver $net]] slow]]
        }
        dict set unit_taps [$gate getName] [list [register_sample $registers] $taps]
    }
    lassign [dict get $unit_taps [$gate getName]] sample taps
    set registers_slow [mean_arrival $sample slow]
    set target [expr {$registers_slow - $lead_middle}]
    set input [$buffer findITerm A]

    set ranked {}
    foreach tap $taps {
        lassign $tap net output arrival
        set reach [distance $output $buffer]
        if {$arrival eq "" || $reach > $macro_tap_reach} continue
        lappend ranked [list [expr {abs($arrival + $macro_buffer_delay + $macro_wire_delay * $reach - $target)}] $net]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_candidates - 1}]] {
        set net [lindex $candidate 1]
        $input connect $net
        estimate_parasitics -placement
        set lead [expr {$registers_slow - [rise_arrival [sta_pin $pin] slow]}]
        if {$best eq "" || abs($lead - $lead_middle) < abs([lindex $best 0] - $lead_middle)} {
            set best [list $lead $net]
        }
        $input disconnect
        if {$lead >= $lead_least && $lead <= $lead_most} break
    }
    $input connect [lindex $best 1]

    # the buffer's size moves the lead by a few ps, which the branches alone cannot
    set lead [lindex $best 0]
    if {$lead < $lead_least || $lead > $lead_most} {
        set best [list [expr {abs($lead - $lead_middle)}] [$buffer getMaster]]
        foreach name $macro_clock_buffer_sizes {
            set master [[ord::get_db] findMaster $name]
            if {$master eq [$buffer getMaster]} continue
            $buffer swapMaster $master
            estimate_parasitics -placement
            set miss [expr {abs($registers_slow - [rise_arrival [sta_pin $pin] slow] - $lead_middle)}]
            if {$miss < [lindex $best 0]} { set best [list $miss $master] }
        }
        $buffer swapMaster [lindex $best 1]
    }
}
detailed_placement
estimate_parasitics -placement

# the macro branches load their units' trees, so each chain is tuned again. Links come and go at its top,
# above every macro branch, which keeps the leads.
foreach name [dict keys $chains] {
    lassign [dict get $chains $name] gate chain target sample from to
    set arrival [chain_arrival $gate $chain $from $to $sample]
    while 1 {
        set miss [expr {abs($arrival - $target)}]
        if {$arrival > $target && [llength $chain] > 1} {
            set master [[lindex $chain 0] getMaster]
            drop_link $gate [lindex $chain 0]
            set trial [lrange $chain 1 end]
            set trial_arrival [chain_arrival $gate $trial $from $to $sample]
            if {abs($trial_arrival - $target) < $miss} {
                set chain $trial
                set arrival $trial_arrival
                continue
            }
            set chain [linsert $trial 0 [add_link $gate $master unit_clock_chain_$link_index]]
            incr link_index
        } elseif {$arrival < $target && [llength $chain] < $unit_chain_limit} {
            set trial [linsert $chain 0 [add_link $gate $link_master unit_clock_chain_$link_index]]
            incr link_index
            set trial_arrival [chain_arrival $gate $trial $from $to $sample]
            if {abs($trial_arrival - $target) < $miss} {
                set chain $trial
                set arrival $trial_arrival
                continue
            }
            drop_link $gate [lindex $trial 0]
        }
        break
    }
    set arrival [chain_arrival $gate $chain $from $to $sample]
    size_top $gate $chain $sample $target
    foreach buffer $chain { $buffer setDoNotTouch 1 }
    dict set chains $name [list $gate $chain $target $sample $from $to]
}
foreach buffer $macro_buffers {
    $buffer setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# never-gated leaves to the units' arrival
# the registers that are never gated (the credit, completion and link registers beside the ports) hang on the
# root's own tree as the builder balanced it, and port budgets count from the mean of all registers, so a chain
# at the top of that tree brings them to the units' arrival
set free_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [string match unit_clock_trunk_* [[$iterm getInst] getName]]} continue
    lappend free_loads $iterm
}
set free_registers {}
foreach iterm $free_loads {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        lassign [clock_subtree [[$inst findITerm Y] getNet]] nets registers
        lappend free_registers {*}$registers
    } elseif {[[$inst getMaster] isSequential]} {
        lappend free_registers $iterm
    }
}
set free_master [[ord::get_db] findMaster $unit_chain_driver]
lassign [$root getLocation] root_x root_y_dbu
set free_links {}
set free_arrival [mean_arrival $free_registers slow]
set free_best [list [expr {abs($free_arrival - $unit_target)}] 0]
while {$free_arrival < $unit_target && [llength $free_links] < $unit_chain_limit} {
    set index [llength $free_links]
    set link [odb::dbInst_create $block $free_master free_clock_chain_$index]
    set link_net [odb::dbNet_create $block free_clock_chain_net_$index]
    $link_net setSigType CLOCK
    if {$index == 0} {
        foreach iterm $free_loads {
            $iterm disconnect
            $iterm connect $link_net
        }
    } else {
        set lower [lindex $free_links end]
        [$lower findITerm A] disconnect
        [$lower findITerm A] connect $link_net
    }
    [$link findITerm A] connect $root_net
    [$link findITerm Y] connect $link_net
    $link setLocation [expr {$root_x + ($index + 1) * round($unit_gate_spacing * $dbu)}] $root_y_dbu
    $link setPlacementStatus PLACED
    lappend free_links $link
    detailed_placement
    estimate_parasitics -placement
    set free_arrival [mean_arrival $free_registers slow]
    if {abs($free_arrival - $unit_target) < [lindex $free_best 0]} {
        set free_best [list [expr {abs($free_arrival - $unit_target)}] [llength $free_links]]
    }
}

# the last link goes again if the chain came nearer without it
while {[llength $free_links] > [lindex $free_best 1]} {
    set top [lindex $free_links end]
    set below [lindex $free_links end-1]
    set top_net [[$top findITerm Y] getNet]
    if {$below eq ""} {
        foreach iterm $free_loads {
            $iterm disconnect
            $iterm connect $root_net
        }
    } else {
        [$below findITerm A] disconnect
        [$below findITerm A] connect $root_net
    }
    odb::dbInst_destroy $top
    odb::dbNet_destroy $top_net
    set free_links [lrange $free_links 0 end-1]
}
foreach link $free_links { $link setDoNotTouch 1 }
detailed_placement
estimate_parasitics -placement
set free_arrival [mean_arrival $free_registers slow]
puts [format "never-gated registers %.1f ps at the slow corner with %d links, units %.1f ps" \
    $free_arrival [llength $free_links] $unit_target]

# leads still outside the window once the chains settled
# a macro clocked too early gets delay links ahead of its buffer, and one clocked too late moves to an earlier
# branch of its unit, the gate's own output included
proc macro_lead {pin sample} {
    estimate_parasitics -placement
    expr {[mean_arrival $sample slow] - [rise_arrival [sta_pin $pin] slow]}
}

# the buffer's size moves a lead that the links left outside the window by a few ps
proc size_macro_buffer {buffer pin sample} {
    set lead [macro_lead $pin $sample]
    if {$lead >= $::lead_least && $lead <= $::lead_most} return
    set best [list [expr {abs($lead - $::lead_middle)}] [$buffer getMaster]]
    foreach name $::macro_clock_buffer_sizes {
        set master [[ord::get_db] findMaster $name]
        if {$master eq [$buffer getMaster]} continue
        $buffer swapMaster $master
        set miss [expr {abs([macro_lead $pin $sample] - $::lead_middle)}]
        if {$miss < [lindex $best 0]} { set best [list $miss $master] }
    }
    $buffer swapMaster [lindex $best 1]
}

set delay_master [[ord::get_db] findMaster $macro_delay_buffer]
set feeder_master [[ord::get_db] findMaster $macro_feeder_buffer]
set delay_index 0
set feeder_index 0
set trimmed 0
set trim_lines {}
proc macro_pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
foreach item $macro_clocks buffer $macro_buffers {
    lassign $item pin unit_net
    set gate [unit_gate $unit_net]
    lassign [dict get $unit_taps [$gate getName]] sample taps
    set lead [macro_lead $pin $sample]
    if {$lead >= $lead_least && $lead <= $lead_most} continue
    incr trimmed
    lappend trim_lines [format "%-48s lead %.1f ps before trimming" [macro_pin_name $pin] $lead]
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]

    if {$lead < $lead_least} {
        set best [list $lead [$input getNet]]
        lassign [clock_subtree [[$gate findITerm GCLK] getNet]] nets registers
        foreach net $nets {
            set source [driver $net]
            if {$source eq "" || [distance $source $buffer] > $macro_tap_reach} continue
            $input disconnect
            $input connect $net
            set trial [macro_lead $pin $sample]
            if {abs($trial - $lead_middle) < abs([lindex $best 0] - $lead_middle)} { set best [list $trial $net] }
        }
        $input disconnect
        $input connect [lindex $best 1]
        set lead [lindex $best 0]

        # no branch within reach brings it into the window: a feeder of its own stands at an earlier branch or
        # chain link of its unit, at any distance, and drives the long wire to the macro's buffer, so that the
        # unit's tree carries one more input pin and no stub
        if {$lead < $lead_least} {
            set target [expr {[mean_arrival $sample slow] - $lead_middle}]
            set feeder [odb::dbInst_create $block $feeder_master macro_clock_feeder_$feeder_index]
            set feeder_net [odb::dbNet_create $block macro_clock_feeder_net_$feeder_index]
            $feeder_net setSigType CLOCK
            [$feeder findITerm Y] connect $feeder_net
            $feeder setPlacementStatus PLACED
            set trials {}
            foreach net $nets {
                set source [driver $net]
                if {$source eq ""} continue
                set arrival [rise_arrival [sta_pin $source] slow]
                if {$arrival eq "" || $arrival > $target - $macro_feeder_least} continue
                lassign [$source getAvgXY] found x y
                $feeder setLocation $x $y
                [$feeder findITerm A] disconnect
                [$feeder findITerm A] connect $net
                $input disconnect
                $input connect $feeder_net
                lappend trials [list [macro_lead $pin $sample] $net $x $y]
            }
            $input disconnect
            [$feeder findITerm A] disconnect

            # delay links can take back a lead above the window, and nothing can add to one below it, so the
            # least lead that reaches the window is kept, or else the largest
            set fed ""
            foreach trial [lsort -real -index 0 $trials] {
                if {$fed eq "" || [lindex $fed 0] < $lead_least} { set fed $trial }
                if {[lindex $fed 0] >= $lead_least} break
            }
            if {$fed ne "" && [lindex $fed 0] > $lead} {
                lassign $fed trial net x y
                $feeder setLocation $x $y
                [$feeder findITerm A] connect $net
                $input connect $feeder_net
                $feeder setDoNotTouch 1
                incr feeder_index
                detailed_placement
                set lead [macro_lead $pin $sample]
                lappend trim_lines [format "%-48s feeder on %s, lead %.1f ps" [macro_pin_name $pin] [$net getName] $lead]
            } else {
                odb::dbInst_destroy $feeder
                odb::dbNet_destroy $feeder_net
                $input connect [lindex $best 1]
            }
        }
        if {$lead >= $lead_least} {
            size_macro_buffer $buffer $pin $sample
        }
        if {$lead <= $lead_most} {
            $buffer setDoNotTouch 1
            lappend trim_lines [format "%-48s on %s, buffer %s, lead %.1f ps" [macro_pin_name $pin] \
                [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] [macro_lead $pin $sample]]
            continue
        }
    }

    set links {}
    while {$lead > $lead_most && [llength $links] < $macro_delay_limit} {
        set upper [$input getNet]
        set link [odb::dbInst_create $block $delay_master macro_clock_delay_$delay_index]
        set link_net [odb::dbNet_create $block macro_clock_delay_net_$delay_index]
        incr delay_index
        $link_net setSigType CLOCK
        [$link findITerm A] connect $upper
        [$link findITerm Y] connect $link_net
        $input disconnect
        $input connect $link_net
        lassign [$buffer getLocation] x y
        $link setLocation $x [expr {$y + ([llength $links] + 1) * round($row_height * $dbu)}]
        $link setPlacementStatus PLACED
        lappend links $link
        set previous $lead
        set lead [macro_lead $pin $sample]

        # a link that takes the lead below the window tries the other sizes, which delay less
        if {$lead < $lead_least} {
            set best [list [expr {abs($lead - $lead_middle)}] $delay_master]
            foreach name $macro_delay_sizes {
                set master [[ord::get_db] findMaster $name]
                if {$master eq [$link getMaster]} continue
                $link swapMaster $master
                set miss [expr {abs([macro_lead $pin $sample] - $lead_middle)}]
                if {$miss < [lindex $best 0]} { set best [list $miss $master] }
            }
            $link swapMaster [lindex $best 1]
            set lead [macro_lead $pin $sample]
        }

        # and the macro's buffer, which is faster at a larger size, may bring it back into the window
        set kept_master [$buffer getMaster]
        if {$lead < $lead_least} {
            size_macro_buffer $buffer $pin $sample
            set lead [macro_lead $pin $sample]
        }
        if {$lead < $lead_least && $lead_least - $lead > $previous - $lead_most} {
            $buffer swapMaster $kept_master
            $input disconnect
            $input connect $upper
            odb::dbInst_destroy $link
            odb::dbNet_destroy $link_net
            set links [lrange $links 0 end-1]
            break
        }
    }
    size_macro_buffer $buffer $pin $sample
    foreach link $links { $link setDoNotTouch 1 }
    $buffer setDoNotTouch 1
    lappend trim_lines [format "%-48s %d delay links, buffer %s, lead %.1f ps" [macro_pin_name $pin] [llength $links] \
        [[$buffer getMaster] getName] [macro_lead $pin $sample]]
}
detailed_placement
estimate_parasitics -placement
puts "$trimmed macro clock leads trimmed, $delay_index delay links, $feeder_index feeders"
foreach line $trim_lines { puts $line }

foreach item $macro_clocks {
    lassign $item pin unit_net
    lassign [dict get $unit_taps [[unit_gate $unit_net] getName]] sample taps
    set registers_slow [mean_arrival $sample slow]
    set registers_fast [mean_arrival $sample fast]
    set macro_slow [rise_arrival [sta_pin $pin] slow]
    set macro_fast [rise_arrival [sta_pin $pin] fast]
    set lead_slow [expr {$registers_slow - $macro_slow}]
    if {$lead_slow < $lead_least || $lead_slow > $lead_most} { incr misses }
    lappend macro_lines [format "%-48s registers %6.1f / %6.1f  macro %6.1f / %6.1f  lead %5.1f / %5.1f ps  input setup %6.1f ps" \
        "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
        $registers_slow $registers_fast $macro_slow $macro_fast $lead_slow [expr {$registers_fast - $macro_fast}] \
        [macro_input_setup [$pin getInst]]]
}
lappend macro_lines "slow / fast; $misses of [llength $macro_clocks] macro clock pins outside the lead of $lead_least to $lead_most ps at the slow corner"

# depth of the unit gates below the root, and their chains
set gate_lines {}
dict for {name plan} $chains {
    lassign $plan gate chain target sample
    set links [llength $chain]
    set net [[$gate findITerm CLK] getNet]
    set depth 0
    while {$net ne "NULL" && [$net getName] ne [$root_net getName]} {
        set source [driver $net]
        if {$source eq ""} break
        incr depth
        set net [[[$source getInst] findITerm A] getNet]
    }
    lappend gate_lines [format "%-44s %d buffers below the root, %2d in its chain, registers %6.1f ps (built %6.1f)" \
        [$gate getName] $depth $links [mean_arrival $sample slow] $target]
}

lappend gate_lines [format "never-gated registers %6.1f ps, %d links at the top of their tree" $free_arrival [llength $free_links]]

set lines [list [format "root %s at %.2f %.2f um" [$root getName] \
    [from_dbu [[$root getBBox] xMin]] [from_dbu [[$root getBBox] yMin]]]]
lappend lines {*}$gate_lines {*}$macro_lines "macro clock trimming, in order:" {*}$trim_lines
write_lines $build_dir/cts.rpt $lines
foreach corner $corners {
    report_clock_latency -scenes $corner >> $build_dir/cts.rpt
    report_clock_skew -scenes $corner >> $build_dir/cts.rpt
}

save_stage cts
