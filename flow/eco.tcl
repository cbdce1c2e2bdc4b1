source flow/common.tcl
source flow/corners.tcl

# base layout with its own parasitics
set base_dir $::env(BASE_DIR)
set ::clock_tree_built 1
read_corner_views
read_db $base_dir/final.odb
read_mode_constraints
foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [set ${corner}_libs]
}
foreach scene [timing_scenes] {
    read_spef -corner $scene $base_dir/final/${top}_[string map {shift_ {}} $scene].spef
}
read_mode_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

set db [ord::get_db]
set block [ord::get_db_block]
set lines [list "base" {*}[timing_lines]]

# start state
# the 1% allowance counts logic, clock and repair cells, as the final stage does, so taps and fill are left out
set base_places {}
set base_logic 0
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
        [$inst isDoNotTouch]]
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} { incr base_logic }
}

# cell function without drive strength and threshold flavour
proc family {master_name} {
    regsub {_ASAP7_75t_.*$} $master_name {} name
    regsub {(x[0-9]+p?[0-9]*f?(DC)?|xp[0-9]+)$} $name {} name
    return $name
}

proc module_of {name} {
    if {[regexp {^(.*)\.[^.]*$} $name -> module]} { return $module }
    return ""
}

# the written edit script of the revision
set edits $::env(ECO_EDITS)
set eco_endpoints {}

# edits
# every connection change goes through these, so that the nets to reroute and the cells to sweep are known
set added {}
set touched {}
set sweep {}
set new_count 0

proc connect_pin {iterm net} {
    global touched sweep
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        foreach other [$old getITerms] {
            if {[$other isOutputSignal]} { lappend sweep [[$other getInst] getName] }
        }
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

proc new_net {} {
    global block new_count
    odb::dbNet_create $block eco_net_[incr new_count]
}

proc new_cell {master_name {name ""}} {
    global block db added new_count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    if {$name eq ""} { set name eco_cell_[incr new_count] }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "cannot make $name" }
    dict set added $name $master_name
    return $inst
}

proc disconnect_pin {iterm} {
    global touched
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        connect_pin $iterm $net
    }
    return $net
}

# spare cells, by family and by the unit that they were placed for
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_\d+$} [$inst getName] -> label] || [string match TIE* [[$inst getMaster] getName]]} continue
    dict lappend spares [family [[$inst getMaster] getName]] [list $label $inst]
}
set spares_used {}
set spare_names {}
set patch_spares {}

# a spare serves only the unit that it was placed beside
proc take_spare {function module} {
    global spares spares_used
    if {![dict exists $spares $function]} { return "" }
    set best ""
    foreach item [dict get $spares $function] {
        if {[string match [lindex $item 0]* $module]} { set best $item; break }
    }
    if {$best eq ""} { return "" }
    dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
    set inst [lindex $best 1]
    dict set spares_used [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 0
    global patch_spares
    dict set patch_spares [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK SI SE} && ![$iterm isOutputSignal] \
            && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            disconnect_pin $iterm
        }
    }
    return $inst
}

# clock leaves in the layout
# a register's leaf is traced through the tree's buffers to the first clock gate or to the port
proc layout_clock {inst} {
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [list $leaf port [$bterm getName]] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [list $leaf gate [$driver getName]] }
        if {![regexp {^(BUF|INV)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return [list $leaf other ""]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# middle of the placed cells that a new cell connects to
proc neighbour_center {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
            lassign [center $cell] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return "" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [layout_clock $inst] leaf kind source
    if {$kind eq "gate" && [string match {*clockgate$*} $source]} continue
    dict lappend leaves "$kind $source" [list {*}[center $inst] $leaf [module_of [$inst getName]] $inst]
}

# the leaf of the register nearest to a place, in the same module where one is on that gate
proc nearest_leaf {target module x y} {
    global leaves
    if {![dict exists $leaves $target]} { error "no register is clocked straight from $target" }
    set best ""
    set best_distance 1e18
    foreach same {1 0} {
        foreach item [dict get $leaves $target] {
            lassign $item leaf_x leaf_y leaf leaf_module inst
            if {$same && $leaf_module ne $module} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $leaf $inst]
            }
        }
        if {$best ne ""} break
    }
    return $best
}

# incremental routing around the edits
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set moved_clocks {}
set clock_neighbours {}

# written edits
# they find the base's cells and nets by name and by what drives them, and change only the logic that the
# patched RTL changes
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# the register that a net repeats through buffers and inverters, and whether it is its true value
# (a scan flop gives only QN)
proc repeated_register {net} {
    set inverted 1
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob -- $master {
            SDFH* { return [list [$inst getName] [expr {!$inverted}]] }
            INV* { set inverted [expr {!$inverted}] }
            BUF* {}
            default { return "" }
        }
        set net [[$inst findITerm A] getNet]
    }
}

# an input port's signal, after its input buffer
proc port_signal {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# one gate on given nets, a spare of the unit where one of that function is left and spares are allowed.
# Spares are small cells parked beside their unit, so paths with little slack take new cells.
set spares_allowed 1
set place_hints {}
proc gate {master module args} {
    set cell ""
    if {$::spares_allowed} { set cell [take_spare [family $master] $module] }
    if {$cell eq ""} { set cell [new_cell $master] }
    foreach {pin net} $args {
        connect_pin [$cell findITerm $pin] $net
    }
    output_net $cell Y
}

# a new gate that drives a pin is placed beside that pin's cell
proc beside {net inst} {
    global place_hints
    dict set place_hints [[[driver_of $net] getInst] getName] $inst
    return $net
}

# a register's true value from an inverter of its own beside it, one for each register, since the base's
# inverters on QN drive paths of their own that an added load slows
set true_nets {}
proc true_net {flop} {
    global true_nets
    if {![dict exists $true_nets [$flop getName]]} {
        dict set true_nets [$flop getName] [beside [gate INVx2_ASAP7_75t_R [module_of [$flop getName]] \
            A [output_net $flop QN]] $flop]
    }
    dict get $true_nets [$flop getName]
}

# the not-reset of a domain, rebuilt from its synchronizer: scan mode takes the pin, as the RTL does
# the synchronizer's complement is taken through a buffer beside it, since that net is the root of the reset tree
proc free_of_reset {sync pin unit} {
    set scan_mode [port_signal scan_mode]
    set flop [find_inst $sync]
    set in_reset [beside [gate BUFx2_ASAP7_75t_R $unit A [[$flop findITerm QN] getNet]] $flop]
    gate AO21x1_ASAP7_75t_R $unit A1 [port_signal $pin] A2 $scan_mode \
        B [gate NOR2x1_ASAP7_75t_R $unit A $scan_mode B $in_reset]
}

# a fabric read of word 0, the ID register
proc id_read_net {unit} {
    set address_low [gate OR4x1_ASAP7_75t_R $unit A [port_signal {ahb_haddr[0]}] B [port_signal {ahb_haddr[1]}] \
        C [port_signal {ahb_haddr[2]}] D [port_signal {ahb_haddr[3]}]]
    set address_middle [gate OR4x1_ASAP7_75t_R $unit A [port_signal {ahb_haddr[4]}] B [port_signal {ahb_haddr[5]}] \
        C [port_signal {ahb_haddr[6]}] D [port_signal {ahb_haddr[7]}]]
    set address_top [gate OR4x1_ASAP7_75t_R $unit A [port_signal {ahb_haddr[8]}] B [port_signal {ahb_haddr[9]}] \
        C [port_signal {ahb_haddr[10]}] D [port_signal {ahb_haddr[11]}]]
    set not_word_read [gate OR3x1_ASAP7_75t_R $unit A [port_signal {ahb_hsize[2]}] B [port_signal {ahb_hsize[0]}] \
        C [port_signal ahb_hwrite]]
    set not_id [gate OR4x1_ASAP7_75t_R $unit A $address_low B $address_middle C $address_top D $not_word_read]
    set taken [gate AND5x1_ASAP7_75t_R $unit A [port_signal ahb_hsel] B [port_signal ahb_hready] \
        C [port_signal {ahb_htrans[1]}] D [port_signal {ahb_hsize[1]}] \
        E [free_of_reset {u_fabric_reset.sync_q$_DFF_P_} fabric_rst_n $unit]]
    gate NOR2x1_ASAP7_75t_R $unit A $not_id B [gate INVx1_ASAP7_75t_R $unit A $taken]
}

# registers, ports and macros that a pin's signal reaches through logic
proc fanout_endpoints {iterm} {
    set endpoints {}
    set seen {}
    set pending [list $iterm]
    while {[llength $pending]} {
        set pin [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            dict set endpoints [$inst getName] 1
            continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} { dict set endpoints port 1 }
            foreach load [[$output getNet] getITerms] {
                if {![$load isOutputSignal]} { lappend pending $load }
            }
        }
    }
    dict keys $endpoints
}

# the loads of a register's repeater tree, split by the registers that they reach: a load whose endpoints all
# match the patterns takes the new signal, one that reaches none of them keeps the register, and a repeater
# whose loads differ is opened. A whole subtree moves at its root, so no repeater is left without a load.
proc load_need {iterm patterns} {
    global added patch_spares
    set inst [$iterm getInst]
    if {[dict exists $added [$inst getName]] || [dict exists $patch_spares [$inst getName]]} { return keep }
    if {[[$iterm getMTerm] getName] eq "SI"} { return keep }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set needs {}
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {![$load isOutputSignal]} { dict set needs [load_need $load $patterns] 1 }
        }
        if {[dict size $needs] == 1} { return [dict keys $needs] }
        return both
    }
    set matched 0
    set endpoints [fanout_endpoints $iterm]
    foreach endpoint $endpoints {
        foreach pattern $patterns {
            if {[string match $pattern $endpoint]} { incr matched; break }
        }
    }
    if {$matched == 0} { return keep }
    if {$matched < [llength $endpoints]} { error "[$inst getName] reaches both kinds of register: $endpoints" }
    return move
}

proc redirect_loads {net complement patterns new_true new_complement} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        switch [load_need $iterm $patterns] {
            keep {}
            move { connect_pin $iterm [expr {$complement ? $new_complement : $new_true}] }
            both {
                set inst [$iterm getInst]
                redirect_loads [[$inst findITerm Y] getNet] \
                    [expr {[string match INV* [[$inst getMaster] getName]] ? !$complement : $complement}] \
                    $patterns $new_true $new_complement
            }
        }
    }
}

# the same split, where each moving load keeps its net and takes one more term beside it instead: AND with a
# qualifier where it reads the register's true value, OR with the qualifier's complement where it reads QN's.
# The register's tree is left as it is, and the qualifier travels once.
proc qualify_loads {net complement patterns qualifier qualifier_complement} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        switch [load_need $iterm $patterns] {
            keep {}
            move {
                set inst [$iterm getInst]
                set unit [module_of [$inst getName]]
                if {$complement} {
                    connect_pin $iterm [beside [gate OR2x2_ASAP7_75t_R $unit A $net B $qualifier_complement] $inst]
                } else {
                    connect_pin $iterm [beside [gate AND2x2_ASAP7_75t_R $unit A $net B $qualifier] $inst]
                }
            }
            both {
                set inst [$iterm getInst]
                qualify_loads [[$inst findITerm Y] getNet] \
                    [expr {[string match INV* [[$inst getMaster] getName]] ? !$complement : $complement}] \
                    $patterns $qualifier $qualifier_complement
            }
        }
    }
}

# a register that the patched RTL adds: a spare flop of its unit renamed, or a new one
proc add_flop {name} {
    global base_places spare_names
    set inst [take_spare SDFH $name]
    if {$inst eq ""} { return [new_cell SDFHx1_ASAP7_75t_R $name] }
    set spare [$inst getName]
    if {![$inst rename $name]} { error "cannot rename $spare to $name" }
    dict set base_places $name [dict get $base_places $spare]
    dict unset base_places $spare
    dict set spare_names $name $spare
    return $inst
}

source $edits

# scan chains
# a new flop follows the register whose leaf it shares, so its shift path stays on one leaf
# the base's repair also uses clock inverters and hold buffers as repeaters on chain links
proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_repeater [$iterm getInst]]} continue
        if {[scan_load [[[$iterm getInst] findITerm Y] getNet]] ne ""} { return $iterm }
    }
    return ""
}

set spliced {}
dict for {name neighbour} $clock_neighbours {
    set flop [$block findInst $name]
    if {[[$flop findITerm SI] getNet] ne "NULL"} continue
    set next [scan_load [[$neighbour findITerm QN] getNet]]
    if {$next eq ""} { error "[$neighbour getName] is last in its chain" }
    set link [output_net $flop QN]
    connect_pin [$flop findITerm SE] [[$neighbour findITerm SE] getNet]
    connect_pin [$flop findITerm SI] [[$neighbour findITerm QN] getNet]
    connect_pin $next $link
    dict set spliced $name [$neighbour getName]
}

# dead logic
# gates whose outputs no longer reach anything go, back through their fan-in
set removed_logic {}
while {[llength $sweep]} {
    set name [lindex $sweep end]
    set sweep [lreplace $sweep[set sweep {}] end end]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* $name]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
    set live 0
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        lappend outputs $net
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set live 1 }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        dict set touched [$net getName] 1
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend sweep [[$other getInst] getName] }
        }
    }
    dict set removed_logic $name [$master getName]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# placement of the new cells
# each takes the nearest stretch of a row that holds only fill, so that no cell of the base moves; the fill
# that it covers goes
set rows {}
foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_ys [lsort -integer [dict keys $rows]]

set occupied {}
proc occupy {name box kind} {
    global occupied row_ys row_height
    set origin [lindex $row_ys 0]
    set first [expr {$origin + max(0, ([lindex $box 1] - $origin) / $row_height) * $row_height}]
    for {set y $first} {$y < [lindex $box 3]} {incr y $row_height} {
        if {$y + $row_height <= [lindex $box 1]} continue
        dict lappend occupied $y [list [lindex $box 0] [lindex $box 2] $name $kind]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set bounds [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    occupy [$inst getName] $bounds [expr {[string match FILLER_* [$inst getName]] ? "fill" : "cell"}]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    occupy blockage [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] cell
}

set fill_removed 0
# a site of room is kept on each side of a new cell, since the patch's cells gather in a few rows and their pins
# crowd the router there
proc place_cell {inst x y} {
    global rows row_ys row_height occupied block fill_removed
    set cell_width [[$inst getMaster] getWidth]
    set pad [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [expr {$cell_width + 2 * $pad}]
    set best ""
    set best_cost 1e18
    foreach row_y [lsort -command [list apply {{y a b} { expr {abs($a - $y) < abs($b - $y) ? -1 : 1} }} $y] $row_ys] {
        if {abs($row_y - $y) >= $best_cost} break
        set cells [lsort -integer -index 0 [lmap item [dict get $occupied $row_y] {
            if {[lindex $item 3] ne "cell"} continue
            set item
        }]]
        foreach segment [dict get $rows $row_y] {
            lassign $segment left right site_width orient
            set start $left
            foreach item [concat $cells [list [list $right $right end cell]]] {
                set gap_end [expr {min([lindex $item 0], $right)}]
                set first [expr {$left + int(ceil(double($start - $left) / $site_width)) * $site_width}]
                set last [expr {$left + int(floor(double($gap_end - $width - $left) / $site_width)) * $site_width}]
                if {$last >= $first} {
                    set want [expr {$left + round(double($x - $width / 2 - $left) / $site_width) * $site_width}]
                    set place [expr {min(max($want, $first), $last)}]
                    set cost [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $place $row_y $orient]
                    }
                }
                set start [expr {max($start, [lindex $item 1])}]
                if {$start >= $right} break
            }
        }
    }
    if {$best eq ""} { error "no room for [$inst getName]" }
    lassign $best place row_y orient
    set kept {}
    foreach item [dict get $occupied $row_y] {
        lassign $item from to name kind
        if {$kind eq "fill" && $from < $place + $width && $to > $place} {
            odb::dbInst_destroy [$block findInst $name]
            incr fill_removed
            continue
        }
        lappend kept $item
    }
    lappend kept [list $place [expr {$place + $width}] [$inst getName] cell]
    dict set occupied $row_y $kept
    $inst setOrient $orient
    $inst setLocation [expr {$place + $pad}] $row_y
    $inst setPlacementStatus PLACED
}

proc unoccupy {name} {
    global occupied
    dict for {row_y items} $occupied {
        if {[lsearch -exact -index 2 $items $name] < 0} continue
        dict set occupied $row_y [lsearch -all -inline -not -exact -index 2 $items $name]
    }
}

# a spare of the base stays on its own site while no other cell covers it, so that only a spare that repair made
# wider moves
proc keep_place {inst} {
    global occupied row_ys block fill_removed
    set box [$inst getBBox]
    set row_y [$box yMin]
    if {$row_y ni $row_ys} { return 0 }
    set items [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    foreach item $items {
        lassign $item from to name kind
        if {$kind eq "cell" && $from < [$box xMax] && $to > [$box xMin]} { return 0 }
    }
    set kept {}
    foreach item $items {
        lassign $item from to name kind
        if {$kind eq "fill" && $from < [$box xMax] && $to > [$box xMin]} {
            odb::dbInst_destroy [$block findInst $name]
            incr fill_removed
            continue
        }
        lappend kept $item
    }
    lappend kept [list [$box xMin] [$box xMax] [$inst getName] cell]
    dict set occupied $row_y $kept
    return 1
}

proc place_added {} {
    global added block patch_spares spare_names base_places place_hints
    # spares of the base settle first, so that a new cell never takes the site of a spare that keeps its size
    set waiting [lmap name [concat [dict keys $spare_names] [dict keys $patch_spares] [dict keys $added]] { $block findInst $name }]
    set waiting [lsearch -all -inline -not -exact $waiting NULL]
    foreach inst $waiting { unoccupy [$inst getName] }
    # cells whose neighbours are all new wait for them
    for {set round 0} {[llength $waiting] && $round < 20} {incr round} {
        set later {}
        foreach inst $waiting {
            if {[dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] ni {NONE UNPLACED} \
                && [keep_place $inst]} continue
            if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
                set point [center $inst]
            } elseif {[dict exists $place_hints [$inst getName]]} {
                set point [center [dict get $place_hints [$inst getName]]]
            } else {
                set point [neighbour_center $inst]
            }
            if {$point eq ""} {
                lappend later $inst
                continue
            }
            place_cell $inst {*}$point
        }
        set waiting $later
    }
    if {[llength $waiting]} { error "[llength $waiting] new cells connect to nothing placed" }
}

foreach name [dict keys $added] {
    [$block findInst $name] setPlacementStatus NONE
}
place_added

# timing repair on the changed paths
# every cell and net of the base is held, so repair can only size, buffer and add on the patch's own
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} continue
    set new 0
    foreach iterm [$net getITerms] {
        if {[dict exists $added [[$iterm getInst] getName]]} { set new 1; break }
    }
    if {$new} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
# used spares are sized and placed with the patch's own cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name]} continue
    if {[dict exists $patch_spares $name] || [dict exists $spare_names $name]} {
        $inst setPlacementStatus PLACED
        continue
    }
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}

estimate_parasitics -placement
set names [snapshot]
repair_design
# the patch repairs to a margin, since its estimates before routing read up to 30 ps better than the routed
# layout in the trials
set eco_setup_margin 25
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
set setup_cells [added_since $names]
set names [snapshot]
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
set hold_cells [added_since $names]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_places $name]} {
        $inst setDoNotTouch [lindex [dict get $base_places $name] 4]
    } elseif {![dict exists $added $name]} {
        dict set added $name [[$inst getMaster] getName]
    }
}
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
}
place_added
lappend lines "repair" "setup cells: [total $setup_cells] ($setup_cells)" "hold cells: [total $hold_cells] ($hold_cells)"

# base cells stay where they are while the new ones are legalized
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_places $name]} { $inst setPlacementStatus [lindex [dict get $base_places $name] 3] }
}
check_placement -verbose

# the patched netlist before routing, for a quick proof
write_db $build_dir/patched.odb

# routes of the changed nets
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
global_route -end_incremental

filler_placement -prefix ECO_FILLER_ $filler_masters
global_connect
check_placement -verbose

# a call that stops short of a clean route is followed by one more, which goes on from its wires.
# Each call stops after ten minutes, so that a patch that crowds one place still ends with a count.
set route_seconds 600
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1 -droute_time_limit $route_seconds
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1 -droute_time_limit $route_seconds
    set violations [detailed_route_num_drvs]
}
set faults [check_wiring]
global_connect

save_stage routed

# chains as they now stand, for the scan shift check
set chain_lines {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops {}
    set load [scan_load [[$block findBTerm scan_in\[$chain\]] getNet]]
    while {$load ne ""} {
        if {[[$load getMTerm] getName] ne "SI"} {
            set load [scan_load [[[$load getInst] findITerm Y] getNet]]
            continue
        }
        lappend flops [$load getInst]
        set load [scan_load [[[$load getInst] findITerm QN] getNet]]
    }
    set clock [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
    lappend chain_lines [format "chain %2d %-10s %5d flops  from %s  to %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
set report [open $build_dir/scan_chains.rpt w]
puts $report [join $chain_lines \n]
close $report

# what changed
set moved {}
set removed {}
dict for {name place} $base_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match FILLER_* $name]} { lappend removed $name }
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} { lappend moved $name }
}
set added_cells {}
set added_fill 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_places $name]} continue
    if {[string match ECO_FILLER_* $name]} { incr added_fill; continue }
    dict incr added_cells [[$inst getMaster] getName]
}

extract_parasitics -for_timing -ext_model_file $extraction_rules
read_mode_constraints

set endpoints $eco_endpoints
set worst_setup 1e9
set worst_hold 1e9
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
    set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
}

lappend lines \
    "cells added [total $added_cells] ($added_cells)" \
    "cells removed [llength $removed] ([join $removed { }])" \
    "cells moved [llength $moved] ([join $moved { }])" \
    "added and moved [expr {[total $added_cells] + [llength $moved]}] of [expr {$base_logic / 100}] allowed (1% of $base_logic)" \
    "spares used [dict size $spares_used] ([dict keys $spares_used])" \
    "registers on new leaves [dict size $moved_clocks] ($moved_clocks)" \
    "flops spliced into chains [dict size $spliced] ($spliced)" \
    "fill removed $fill_removed, added $added_fill" \
    "nets rerouted $rerouted" \
    "router violations $violations" "wiring faults $faults" \
    [format "changed endpoints %d, worst setup slack %.1f ps, worst hold slack %.1f ps" [llength $endpoints] \
        $worst_setup $worst_hold] \
    "detailed route, extracted" {*}[timing_lines]
write_lines $build_dir/eco.rpt $lines
