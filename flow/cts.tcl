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
foreach {side gates y} [list north $north [expr {$sram_top + 2 * $macro_halo}] south $south [expr {$sram_bottom - 2 * $macro_halo - $row_height}]] {
    set x [expr {$center_x - [llength $gates] * $unit_gate_spacing / 2}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $unit_gate_spacing}]
    }
    puts "[llength $gates] unit clock gates $side of the SRAM row"
}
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

# buffered nets below a clock net, and the register clock pins that they reach
proc clock_subtree {net} {
    set nets [list $net]
    set registers {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match macro_clock_buffer_* [[$iterm getInst] getName]]} continue
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend registers $iterm
            }
        }
    }
    list $nets $registers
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

proc distance {iterm inst} {
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    from_dbu [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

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

# macro clock pins onto their unit's register tree
# each buffer is fed from the branch whose arrival leads the unit's registers by the window; that turns most of
# the macros' input hold into setup margin on their address and data paths
lassign $macro_clock_lead lead_least lead_most
set lead_middle [expr {($lead_least + $lead_most) / 2.0}]
set macro_lines {}
set misses 0
foreach item $macro_clocks buffer $macro_buffers {
    lassign $item pin unit_net
    lassign [clock_subtree $unit_net] nets registers
    set sample [lrange $registers 0 63]
    set registers_slow [mean_arrival $sample slow]
    set target [expr {$registers_slow - $lead_middle}]
    set input [$buffer findITerm A]

    set ranked {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set arrival [rise_arrival [sta_pin $iterm] slow]
            if {$arrival eq ""} continue
            set reach [distance $iterm $buffer]
            lappend ranked [list [expr {abs($arrival + $macro_buffer_delay + 0.1 * $reach - $target)}] $net]
        }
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
}
estimate_parasitics -placement

foreach item $macro_clocks {
    lassign $item pin unit_net
    lassign [clock_subtree $unit_net] nets registers
    set sample [lrange $registers 0 63]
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

# depth of the unit gates below the root
set gate_lines {}
foreach inst $unit_gates {
    set net [[$inst findITerm CLK] getNet]
    set depth 0
    while {$net ne "NULL" && [$net getName] ne [$root_net getName]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        incr depth
        set net [[$driver findITerm A] getNet]
    }
    lappend gate_lines [format "%-44s %d buffers below the root" [$inst getName] $depth]
}

set lines [list [format "root %s at %.2f %.2f um" [$root getName] \
    [from_dbu [[$root getBBox] xMin]] [from_dbu [[$root getBBox] yMin]]]]
lappend lines {*}$gate_lines {*}$macro_lines
write_lines $build_dir/cts.rpt $lines
foreach corner $corners {
    report_clock_latency -scenes $corner >> $build_dir/cts.rpt
    report_clock_skew -scenes $corner >> $build_dir/cts.rpt
}

save_stage cts
