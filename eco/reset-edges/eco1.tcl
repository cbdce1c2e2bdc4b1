# header credit
# the cost that the core takes at START carries the chunk's header credit, so every compare and debit behind it
# moves by one credit a chunk without a change of its own

# cost at START
# set_cost = held_cost + 1. The held cost crosses from the fabric within one core cycle, with no clock latency,
# so the adder takes nothing from a core path.
set load_pins {}
set cost {}
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [find_inst "u_regs.u_core.set_cost\\\[$bit\\\]\$_DFFE_PP_"]
    set select [[driver_of [[$flop findITerm D] getNet]] getInst]
    set found ""
    foreach iterm [$select getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [repeated_register [$iterm getNet]] source true_value
        if {$source eq "u_regs.held_cost\\\[$bit\\\]\$_DFFE_PP_"} {
            set found $iterm
            set inverted [expr {!$true_value}]
        }
    }
    if {$found eq ""} { error "the load of held_cost\[$bit\] into [$flop getName] is not found" }
    if {$inverted} { error "held_cost\[$bit\] reaches [$flop getName] inverted" }
    lappend load_pins $found
    lappend cost [$found getNet]
    lappend eco_endpoints "[$flop getName]/D"
}

set unit u_regs
lassign $cost s0 s1 s2 s3 s4 s5 s6 s7
set carry [list "" $s0]
lappend carry [gate AND2x2_ASAP7_75t_R $unit A $s0 B $s1]
lappend carry [gate AND3x1_ASAP7_75t_R $unit A $s0 B $s1 C $s2]
set low [gate AND4x1_ASAP7_75t_R $unit A $s0 B $s1 C $s2 D $s3]
lappend carry $low
lappend carry [gate AND2x2_ASAP7_75t_R $unit A $low B $s4]
lappend carry [gate AND3x1_ASAP7_75t_R $unit A $low B $s4 C $s5]
lappend carry [gate AND4x1_ASAP7_75t_R $unit A $low B $s4 C $s5 D $s6]
connect_pin [lindex $load_pins 0] [gate INVx1_ASAP7_75t_R $unit A $s0]
for {set bit 1} {$bit < 8} {incr bit} {
    connect_pin [lindex $load_pins $bit] [gate XOR2x1_ASAP7_75t_R $unit A [lindex $cost $bit] B [lindex $carry $bit]]
}

# cost 255 refused
# a START with a cost of 255 is not accepted and ends with ERROR. A new fabric register beside held_cost marks a
# full cost, so the core's accept path gains one gate where it reads the held kind, and the error register takes
# the case on its own. The mark follows held_cost on every fabric edge, so it changes at the edge that raises the
# request. That is safe because the core reads it only after the request's two synchronizer stages, and the
# fabric-to-core paths are bounded to 800 ps.
set held_cost0 [find_inst {u_regs.held_cost\[0\]$_DFFE_PP_}]
set launch_gate [[driver_of [[$held_cost0 findITerm CLK] getNet]] getInst]
if {![string match ICG* [[$launch_gate getMaster] getName]]} { error "[$held_cost0 getName] is not behind a clock gate" }
set cost_complements {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend cost_complements [[[find_inst "u_regs.held_cost\\\[$bit\\\]\$_DFFE_PP_"] findITerm QN] getNet]
}

set spares_allowed 0
set held_full [new_cell SDFHx1_ASAP7_75t_R {u_regs.held_full$_DFF_P_}]
connect_pin [$held_full findITerm CLK] [[$launch_gate findITerm CLK] getNet]
dict set moved_clocks [$held_full getName] [[[$launch_gate findITerm CLK] getNet] getName]
dict set clock_neighbours [$held_full getName] $held_cost0
dict set place_hints [$held_full getName] $held_cost0
connect_pin [$held_full findITerm D] [beside [gate NOR2x1_ASAP7_75t_R $unit \
    A [gate OR4x1_ASAP7_75t_R $unit A [lindex $cost_complements 0] B [lindex $cost_complements 1] \
        C [lindex $cost_complements 2] D [lindex $cost_complements 3]] \
    B [gate OR4x1_ASAP7_75t_R $unit A [lindex $cost_complements 4] B [lindex $cost_complements 5] \
        C [lindex $cost_complements 6] D [lindex $cost_complements 7]]] $held_cost0]
lappend eco_endpoints "[$held_full getName]/D"

set held_start [find_inst {u_regs.held_start$_DFFE_PP_}]
set start_complement [[$held_start findITerm QN] getNet]
set full_complement [output_net $held_full QN]
qualify_loads $start_complement 1 {u_regs.u_core.start* u_regs.u_core.set_*} $full_complement \
    [true_net $held_full]

set error_register [find_inst {u_regs.u_core.response_error$_DFFE_PP_}]
connect_pin [$error_register findITerm D] [beside [gate OR2x2_ASAP7_75t_R $unit \
    A [[$error_register findITerm D] getNet] \
    B [gate NOR2x1_ASAP7_75t_R $unit A $start_complement B $full_complement]] $error_register]
lappend eco_endpoints "[$error_register getName]/D"

# identification
# version 2 in ID[15:8]: a read of word 0 clears read data bit 8 and sets bit 9. The read data path has slack to
# spare, so the unit's spares serve here again.
set spares_allowed 1
set id_read [id_read_net $unit]
set no_id_read [gate INVx1_ASAP7_75t_R $unit A $id_read]
set bit_eight [find_inst {u_regs.ahb_hrdata\[8\]$_DFFE_PP_}]
set bit_nine [find_inst {u_regs.ahb_hrdata\[9\]$_DFFE_PP_}]
connect_pin [$bit_eight findITerm D] \
    [beside [gate AND2x2_ASAP7_75t_R $unit A [[$bit_eight findITerm D] getNet] B $no_id_read] $bit_eight]
connect_pin [$bit_nine findITerm D] \
    [beside [gate OR2x2_ASAP7_75t_R $unit A [[$bit_nine findITerm D] getNet] B $id_read] $bit_nine]
lappend eco_endpoints "[$bit_eight getName]/D" "[$bit_nine getName]/D"
