source flow/common.tcl
load_stage global

set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc signal_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# groups of at most size items {x y payload}, by vertical strips and then by height
proc location_groups {items size} {
    set count [llength $items]
    set strips [expr {max(1, int(ceil(sqrt(ceil($count / double($size))))))}]
    set per_strip [expr {int(ceil($count / double($strips)))}]
    set groups {}
    set sorted [lsort -integer -index 0 $items]
    for {set first 0} {$first < $count} {incr first $per_strip} {
        set strip [lsort -integer -index 1 [lrange $sorted $first [expr {$first + $per_strip - 1}]]]
        for {set start 0} {$start < [llength $strip]} {incr start $size} {
            lappend groups [lrange $strip $start [expr {$start + $size - 1}]]
        }
    }
    return $groups
}

# spare cells
set spare_count 0
set spare_gates {}
foreach anchor $spare_anchors {
    set label [string trim $anchor *]
    set sum_x 0
    set sum_y 0
    set found 0
    set clock_net NULL
    foreach inst [$block getInsts] {
        if {![string match $anchor [$inst getName]]} continue
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr found
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} { set clock_net [$clock_pin getNet] }
    }
    if {!$found || $clock_net eq "NULL"} { error "no clocked cells match the spare anchor $anchor" }
    set x [expr {$sum_x / $found}]
    set y [expr {$sum_y / $found}]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] spare_${label}_tie]
    place_at $tie $x $y
    set tie_net [odb::dbNet_create $block spare_${label}_low]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    foreach {master count} $spare_masters {
        for {set index 0} {$index < $count} {incr index} {
            set spare [odb::dbInst_create $block [$db findMaster $master] spare_${label}_$spare_count]
            incr spare_count
            place_at $spare $x $y
            foreach iterm [$spare getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$mterm getName] ni {SI SE}} {
                    $iterm connect $tie_net
                }
            }
            lappend spare_gates $spare
        }
    }
}
# only the spare gates are held, once wired, because the spare flops join the chains and the clock tree
foreach spare $spare_gates {
    if {![[$spare getMaster] isSequential]} { $spare setDoNotTouch 1 }
}
global_connect

# scan flops by clock domain
set first_stages {}
set domains {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_sync_first_stage [$inst getName]]} { lappend first_stages $inst }
    if {![string match SDFH* $master]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} { error "[$inst getName] has no clock port" }
    lassign [center $inst] x y
    dict lappend domains $port [list $x $y $inst]
}
if {[lsort [dict keys $domains]] ne {core_clk fabric_clk}} {
    error "scan flops in clock domains [dict keys $domains]"
}

# scan enable tree
set sinks {}
foreach item [concat {*}[dict values $domains]] {
    lassign $item x y inst
    lappend sinks [list $x $y [$inst findITerm SE]]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lassign [center $inst] x y
        lappend sinks [list $x $y [$inst findITerm SE]]
    }
}
set level 0
set buffer_master [$db findMaster $scan_enable_buffer]
while {[llength $sinks] > $scan_enable_fanout} {
    set next {}
    set index 0
    foreach group [location_groups $sinks $scan_enable_fanout] {
        set name scan_enable_${level}_$index
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink x y iterm
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        place_at $buffer $x $y
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    puts "scan enable level $level: $index buffers"
    set sinks $next
    incr level
}
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach sink $sinks {
    [lindex $sink 2] connect $scan_enable_net
}
global_connect

# chains
# each chain is a band of the die, filled eastward along its north half and back westward along its south half,
# which puts both ends near the scan pins on the west edge
proc band_chains {items count} {
    set sorted [lsort -integer -decreasing -index 1 $items]
    set total [llength $sorted]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $sorted [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set north [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 0 [lrange $band $half end]]
        lappend chains [lmap item [concat $north $south] { lindex $item 2 }]
    }
    return $chains
}
set chains [band_chains [dict get $domains core_clk] [expr {$scan_chain_count - 1}]]
set chains [linsert $chains $fabric_chain [lindex [band_chains [dict get $domains fabric_clk] 1] 0]]

set buffer_master [$db findMaster $scan_enable_buffer]
set lines {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block scan_in_$chain]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [signal_net [$flop findITerm QN] [$flop getName]_qn]
    }
    set last [lindex $flops end]
    if {[lsearch -exact $first_stages $last] >= 0} { error "chain $chain ends on a synchronizer's first stage" }

    # the netlist ties scan_out low until here
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [center $last] x y
    place_at $buffer $x $y

    set clock [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
    lappend lines [format "chain %2d %-10s %5d flops  from %s  to %s" $chain $clock [llength $flops] [[lindex $flops 0] getName] [$last getName]]
}
global_connect
set report [open $build_dir/scan_chains.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage chains
