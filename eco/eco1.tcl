# header credit
# the cost that the core takes at START carries the chunk's header credit, so every compare and debit behind it
# moves by one credit a chunk without a change of its own

# cost at START
# set_cost = held_cost + 1, held at 255 since the counts behind it are 8 bits wide. The held cost crosses from the
# fabric within one core cycle, with no clock latency, so the adder takes nothing from a core path.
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
set not_full [gate NAND2x1_ASAP7_75t_R $unit A [lindex $carry 7] B $s7]

for {set bit 0} {$bit < 8} {incr bit} {
    if {$bit == 0} {
        set toggle $not_full
    } else {
        set toggle [gate AND2x2_ASAP7_75t_R $unit A [lindex $carry $bit] B $not_full]
    }
    set sum [gate XOR2x1_ASAP7_75t_R $unit A [lindex $cost $bit] B $toggle]
    connect_pin [lindex $load_pins $bit] $sum
}

# identification
# version 2 in ID[15:8]: a read of word 0 clears read data bit 8 and sets bit 9
set unit u_regs
set id_read [id_read_net $unit]
set no_id_read [gate INVx1_ASAP7_75t_R $unit A $id_read]
set bit_eight [find_inst {u_regs.ahb_hrdata\[8\]$_DFF_P_}]
set bit_nine [find_inst {u_regs.ahb_hrdata\[9\]$_DFF_P_}]
connect_pin [$bit_eight findITerm D] \
    [beside [gate AND2x2_ASAP7_75t_R $unit A [[$bit_eight findITerm D] getNet] B $no_id_read] $bit_eight]
connect_pin [$bit_nine findITerm D] \
    [beside [gate OR2x2_ASAP7_75t_R $unit A [[$bit_nine findITerm D] getNet] B $id_read] $bit_nine]
lappend eco_endpoints "[$bit_eight getName]/D" "[$bit_nine getName]/D"
