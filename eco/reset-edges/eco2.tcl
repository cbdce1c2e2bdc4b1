# moved flags
# eight sticky flags in the rebalancer, read and cleared through the register block's request and acknowledge

set flag_count 8

# the spare gates are small and parked beside their units, away from these paths, which are all short of time
# in one trial or another, so only the spare flops serve here
set spares_allowed 0

# fabric decode
# a MOVED write crosses as START does and a MOVED read as a status word: the decode sees word 12 as word 5 on a
# write and as word 28 on a read, while the held address keeps 12
set unit u_regs
set address [dict create]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    dict set address $bit [port_signal "ahb_haddr\[$bit\]"]
}
set write [port_signal ahb_hwrite]
set upper [gate OR4x2_ASAP7_75t_R $unit A [dict get $address 11] B [dict get $address 10] \
    C [dict get $address 9] D [dict get $address 8]]
set lower [gate OR4x2_ASAP7_75t_R $unit A [dict get $address 7] B [dict get $address 6] \
    C [dict get $address 3] D [dict get $address 2]]
set word_twelve [gate AND3x2_ASAP7_75t_R $unit A [gate NOR2x1_ASAP7_75t_R $unit A $upper B $lower] \
    B [dict get $address 5] C [dict get $address 4]]
set moved_write [gate AND2x2_ASAP7_75t_R $unit A $word_twelve B $write]
set moved_read [gate AND2x2_ASAP7_75t_R $unit A $word_twelve B [gate INVx1_ASAP7_75t_R $unit A $write]]
set decoded [dict create \
    2 [gate OR2x2_ASAP7_75t_R $unit A [dict get $address 2] B $moved_write] \
    5 [gate AND2x2_ASAP7_75t_R $unit A [dict get $address 5] \
        B [gate NAND2x1_ASAP7_75t_R $unit A $word_twelve B $write]] \
    6 [gate OR2x2_ASAP7_75t_R $unit A [dict get $address 6] B $moved_read]]

# loads inside the held address's cone keep the address as it is
# a repeater that feeds both the held address and the decode has its own loads split the same way, and a load
# behind an odd number of inverters takes the decoded address through an inverter of its own
dict for {bit net} $decoded {
    set source [dict get $address $bit]
    set complement ""
    set loads {}
    foreach iterm [$source getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [list $iterm 0] }
    }
    while {[llength $loads]} {
        lassign [lindex $loads 0] iterm inverted
        set loads [lrange $loads 1 end]
        set inst [$iterm getInst]
        if {[dict exists $added [$inst getName]] || [dict exists $patch_spares [$inst getName]]} continue
        set endpoints [fanout_endpoints $iterm]
        set held [llength [lsearch -all -glob $endpoints {u_regs.held_address*}]]
        if {$held == [llength $endpoints]} continue
        if {$held} {
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
                error "ahb_haddr\[$bit\] reaches the held address and the decode through [$inst getName]"
            }
            set behind [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {![$load isOutputSignal]} { lappend loads [list $load $behind] }
            }
            continue
        }
        if {$inverted} {
            if {$complement eq ""} { set complement [gate INVx1_ASAP7_75t_R $unit A $net] }
            connect_pin $iterm $complement
        } else {
            connect_pin $iterm $net
        }
    }
}

# start against MOVED
# the fabric's quick answer to START, the core's start and its error read the held kind as START only where
# address bit 3 is clear, while the held kind's own hold path, the status step and the answer keep it as it is
set held_start [find_inst {u_regs.held_start$_DFFE_PP_}]
set held_bit_three [find_inst {u_regs.held_address\[3\]$_DFFE_PP_}]
set start_complement [[$held_start findITerm QN] getNet]
set bit_three [true_net $held_bit_three]
set not_start_write [gate OR2x2_ASAP7_75t_R $unit A $bit_three B $start_complement]
set start_write [gate NOR2x1_ASAP7_75t_R $unit A $bit_three B $start_complement]
redirect_loads $start_complement 1 {u_regs.u_core.start* u_regs.u_core.set_* u_regs.u_core.response_error* \
    u_regs.hreadyout_q* u_regs.ahb_hresp* u_regs.arm_q* u_regs.req_q*} $start_write $not_start_write
set held_write [gate INVx1_ASAP7_75t_R $unit A $start_complement]

# clear mask
# held_cost loads the write data in a MOVED write's data phase, so it leaves the launch's clock gate for the
# leaf above it, and that gate's enable moves into its data path
set arm [true_net [find_inst {u_regs.arm_q$_DFF_P_}]]
set mask_load [gate AND3x1_ASAP7_75t_R $unit A $arm B $held_write C $bit_three]
set no_mask_load [gate INVx1_ASAP7_75t_R $unit A $mask_load]
set held_cost {}
for {set bit 0} {$bit < $flag_count} {incr bit} {
    set flop [find_inst "u_regs.held_cost\\\[$bit\\\]\$_DFFE_PP_"]
    set clock_gate [[driver_of [[$flop findITerm CLK] getNet]] getInst]
    if {![string match ICG* [[$clock_gate getMaster] getName]]} { error "[$flop getName] is not behind a clock gate" }
    set enable [[$clock_gate findITerm ENA] getNet]
    set kept [beside [gate AO22x1_ASAP7_75t_R $unit A1 $enable B1 [gate INVx1_ASAP7_75t_R $unit A $enable] \
        A2 [[$flop findITerm D] getNet] B2 [true_net $flop]] $flop]
    connect_pin [$flop findITerm D] [beside [gate AO22x1_ASAP7_75t_R $unit A1 $mask_load B1 $no_mask_load \
        A2 [port_signal "ahb_hwdata\[$bit\]"] B2 $kept] $flop]
    connect_pin [$flop findITerm CLK] [[$clock_gate findITerm CLK] getNet]
    dict set moved_clocks [$flop getName] [[[$clock_gate findITerm CLK] getNet] getName]
    lappend held_cost [true_net $flop]
    lappend eco_endpoints "[$flop getName]/D"
}

# clear a cycle after the request edge, from a new register beside the request logic
set running [free_of_reset {u_core_reset.sync_q$_DFF_P_} core_rst_n $unit]
set seen [find_inst {u_regs.u_core.req_seen_q$_DFF_P_}]
set request_edge [gate AND2x2_ASAP7_75t_R $unit A [true_net [find_inst {u_regs.u_core.u_req_sync.sync_q$_DFF_P_}]] \
    B [[$seen findITerm QN] getNet]]
set clear_register [new_cell SDFHx3_ASAP7_75t_R {u_regs.u_core.moved_clear_q$_DFF_P_}]
connect_pin [$clear_register findITerm D] [beside [gate AND4x1_ASAP7_75t_R $unit A $request_edge B $held_write \
    C $bit_three D $running] $seen]
connect_pin [$clear_register findITerm CLK] [[$seen findITerm CLK] getNet]
dict set moved_clocks [$clear_register getName] [[[$seen findITerm CLK] getNet] getName]
dict set clock_neighbours [$clear_register getName] $seen
dict set place_hints [$clear_register getName] $seen
# the register's complement feeds two inverters beside it: one for the gate enable alone, whose path to the
# sequencer's gate near the clock root is short of time, and one for the flags. The register and the first
# inverter are wider than the rest, since that path has about 520 ps from the regs leaf to the gate's early clock.
set not_clearing [output_net $clear_register QN]
set clearing [beside [gate INVx4_ASAP7_75t_R $unit A $not_clearing] $clear_register]
set clearing_flags [beside [gate INVx2_ASAP7_75t_R $unit A $not_clearing] $clear_register]
lappend eco_endpoints "[$clear_register getName]/D"

# flags
# flag = !rst & (move from this rail | flag & !clear), on the rebalancer's leaves and chains
set unit u_sequencer
set sequencer_gate [find_inst u_sequencer.u_clock_gate.u_icg]
set move_register [find_inst {u_sequencer.u_rebalancer.moved_q$_DFF_P_}]
set move_now [[$move_register findITerm D] getNet]
set from {}
for {set bit 0} {$bit < 3} {incr bit} {
    set flop [find_inst "u_sequencer.u_rebalancer.from_q\\\[$bit\\\]\$_DFF_P_"]
    lappend from [list [[$flop findITerm QN] getNet] [true_net $flop]]
}
set flags {}
for {set rail 0} {$rail < $flag_count} {incr rail} {
    set select {}
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend select [lindex $from $bit [expr {($rail >> $bit) & 1}]]
    }
    set flop [add_flop "u_sequencer.u_rebalancer.moved_flags_q\\\[$rail\\\]\$_DFFE_PP_"]
    set anchor [expr {[$flop getPlacementStatus] in {NONE UNPLACED} ? $move_register : $flop}]
    set cleared [gate AND2x2_ASAP7_75t_R $unit A $clearing_flags B [lindex $held_cost $rail]]
    set decoded_rail [gate AND3x1_ASAP7_75t_R $unit A [lindex $select 0] B [lindex $select 1] C [lindex $select 2]]
    set moved_here [beside [gate AND2x2_ASAP7_75t_R $unit A $move_now B $decoded_rail] $move_register]
    set kept [beside [gate NOR2x1_ASAP7_75t_R $unit A [output_net $flop QN] B $cleared] $anchor]
    connect_pin [$flop findITerm D] [beside [gate AO21x2_ASAP7_75t_R $unit A1 $kept A2 $running B $moved_here] $anchor]
    lappend flags $flop
    lappend eco_endpoints "[$flop getName]/D"

    # a new flop takes the leaf of the move register nearest to it and follows that leaf's register in its chain
    if {[[$flop findITerm CLK] getNet] eq "NULL"} {
        lassign [nearest_leaf "gate [$sequencer_gate getName]" [module_of [$flop getName]] {*}[center $move_register]] \
            leaf neighbour
        connect_pin [$flop findITerm CLK] $leaf
        dict set moved_clocks [$flop getName] [$leaf getName]
        dict set clock_neighbours [$flop getName] $neighbour
    } elseif {[lrange [layout_clock $flop] 1 2] ne [list gate [$sequencer_gate getName]]} {
        error "spare [$flop getName] is not on a leaf of the sequencer's gate"
    }
}

# the sequencer's gate opens for a clearing write
set any_low [gate OR4x1_ASAP7_75t_R $unit A [lindex $held_cost 0] B [lindex $held_cost 1] \
    C [lindex $held_cost 2] D [lindex $held_cost 3]]
set any_high [gate OR4x1_ASAP7_75t_R $unit A [lindex $held_cost 4] B [lindex $held_cost 5] \
    C [lindex $held_cost 6] D [lindex $held_cost 7]]
set enable_gate [[driver_of [[$sequencer_gate findITerm ENA] getNet]] getInst]
if {![string match OR* [[$enable_gate getMaster] getName]]} { error "the sequencer's gate enable ends in [$enable_gate getName]" }
set clear_any [beside [gate AND2x2_ASAP7_75t_R $unit A $clearing \
    B [gate OR2x2_ASAP7_75t_R $unit A $any_low B $any_high]] $enable_gate]

# the enable's last OR takes the term on its input with the most setup slack, since the bank's ready term
# arrives late
set widest ""
foreach iterm [$enable_gate getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set slack [get_property [get_pins "[$enable_gate getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$widest eq "" || $slack > $widest_slack} {
        set widest $iterm
        set widest_slack $slack
    }
}
connect_pin $widest [beside [gate OR2x2_ASAP7_75t_R $unit A [$widest getNet] B $clear_any] $enable_gate]
lappend eco_endpoints "[$sequencer_gate getName]/ENA"

# status word 12
set unit u_regs
# the address bits come from inverters beside their flops, since each flop's QN already drives a long net
# into the ledger gates' enables, which an added load there slows past the cycle, and the decode sits beside
# the status step register
set access {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend access [true_net [find_inst "u_regs.u_core.access_address_q\\\[$bit\\\]\$_DFFE_PP_"]]
}
set step_register [find_inst {u_regs.u_core.status_step_q$_DFF_P_}]
set status_twelve [beside [gate AND3x1_ASAP7_75t_R $unit \
    A [beside [gate NOR3x1_ASAP7_75t_R $unit A [lindex $access 0] B [lindex $access 1] C [lindex $access 4]] \
        $step_register] \
    B [lindex $access 2] C [lindex $access 3]] $step_register]
set status_step [true_net $step_register]
for {set bit 0} {$bit < $flag_count} {incr bit} {
    set flop [find_inst "u_regs.u_core.response_data\\\[$bit\\\]\$_DFFE_PP_"]
    set flag [gate AND3x1_ASAP7_75t_R $unit A $status_step B $status_twelve C [true_net [lindex $flags $bit]]]
    connect_pin [$flop findITerm D] [beside [gate OR2x2_ASAP7_75t_R $unit A [[$flop findITerm D] getNet] B $flag] $flop]
    lappend eco_endpoints "[$flop getName]/D"
}

# identification
# version 3 in ID[15:8]: a read of word 0 sets read data bit 9 beside bit 8
set id_read [id_read_net $unit]
set bit_nine [find_inst {u_regs.ahb_hrdata\[9\]$_DFFE_PP_}]
connect_pin [$bit_nine findITerm D] \
    [beside [gate OR2x2_ASAP7_75t_R $unit A [[$bit_nine findITerm D] getNet] B $id_read] $bit_nine]
lappend eco_endpoints "[$bit_nine getName]/D"
