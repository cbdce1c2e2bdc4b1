foreach {name value} {BUILD_DIR build/kahala_sched NUM_THREADS 4} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set violations 0
proc violation {text} {
    incr ::violations
    puts "violation: $text"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [from_dbu [$die dx]]
set die_height [from_dbu [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($aspect - $aspect_ratio) > 0.01 * $aspect_ratio} {
    violation [format "die aspect %.3f, not %.1f with the long side east-west" $aspect $aspect_ratio]
}

# utilization, and keep-outs around macros and in the channels
set macros {}
set keepouts {}
set cell_area 0.0
set macro_area 0.0
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
        continue
    }
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        violation "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        violation "[$inst getName] is off the manufacturing grid"
    }
}
set core_area [expr {[from_dbu [$core dx]] * [from_dbu [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$utilization < $target_utilization - 0.02 || $utilization > $target_utilization + 0.10} {
    violation [format "utilization %.1f%% is not within 2 points under and 10 points over %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# orientation and channels of the sram row
set srams {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set half [sram_half [$inst getName]]
    dict set srams [unit_index [$inst getName] bank] $half $inst
    set wanted [expr {$half eq "lo" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
        violation "[$inst getName] is [$inst getOrient], not $wanted"
    }
}
if {[dict size $srams] != $bank_count} {
    violation "SRAMs for [dict size $srams] of $bank_count banks"
}
dict for {bank halves} $srams {
    if {[dict size $halves] != 2} {
        violation "bank $bank has [dict keys $halves] SRAMs only"
        continue
    }
    set lo [[dict get $halves lo] getBBox]
    set hi [[dict get $halves hi] getBBox]
    set channel [from_dbu [expr {[$hi xMin] - [$lo xMax]}]]
    if {$channel < $min_channel_width} {
        violation [format "bank %d channel is %.2f um" $bank $channel]
    }
    lappend keepouts [list "bank $bank channel" [$lo xMax] [$lo yMin] [$hi xMin] [$lo yMax]]
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft < 2 * $bank_count} {
    violation "$soft soft blockages, not one at each channel mouth"
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout label left bottom right upper
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $upper} {
            if {[incr intruders] <= 10} { violation "[$inst getName] lies in the keep-out of $label" }
        }
    }
}
if {$intruders > 10} { violation "and [expr {$intruders - 10}] more cells in keep-outs" }

# pin sides, rail order and pin layers
set top_layer ""
set limits [open signoff/$top.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set rail_left {}
set rail_right {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    if {[string match host_t* $name]} {
        set wanted north
    } elseif {[string match rail_* $name]} {
        set wanted south
    } elseif {[regexp {^(ahb_|scan_|core_clk|fabric_clk|core_rst_n|fabric_rst_n)} $name]} {
        set wanted west
    } else {
        set wanted "no port of this name"
    }
    if {$side ne $wanted} { violation "$name is on the $side edge, not $wanted" }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                violation "$name is on [[$shape getTechLayer] getName], above $top_layer"
            }
        }
    }
    if {[regexp {^rail_(\w+)\[(\d+)\]$} $name -> field bit]} {
        set widths {desc_data 128 credit_count 4 cpl_data 24}
        set rail [expr {$bit / ([dict exists $widths $field] ? [dict get $widths $field] : 1)}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {![dict exists $rail_left $rail] || $x < [dict get $rail_left $rail]} { dict set rail_left $rail $x }
        if {![dict exists $rail_right $rail] || $x > [dict get $rail_right $rail]} { dict set rail_right $rail $x }
    }
}
for {set rail 1} {$rail < $rail_count} {incr rail} {
    set previous [expr {$rail - 1}]
    if {![dict exists $rail_left $rail] || ![dict exists $rail_right $previous]} {
        violation "rail $previous or $rail has no pins"
    } elseif {[dict get $rail_right $previous] >= [dict get $rail_left $rail]} {
        violation "rail $previous pins reach past the start of rail $rail"
    }
}

# routing layers
if {$max_routing_layer ne $top_layer} {
    violation "the flow routes up to $max_routing_layer, the limit is $top_layer"
}

# scan chains
# repair may have put buffers, clock inverters and inverter pairs into the chains, so each link is traced through them
proc chain_reach {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    list $flops $ports
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm scan_in\[$chain\]]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        violation "chain $chain has no scan input"
        continue
    }
    lassign [chain_reach [$scan_in getNet]] next ports
    set flops {}
    while {[llength $next] == 1} {
        set flop [lindex $next 0]
        lappend flops $flop
        if {[llength $flops] > [llength $scan_flops]} {
            violation "chain $chain loops"
            break
        }
        lassign [chain_reach [[$flop findITerm QN] getNet]] next ports
    }
    if {[llength $next] > 1} {
        violation "chain $chain forks after [llength $flops] flops"
    }
    if {![llength $flops]} {
        violation "chain $chain is empty"
        continue
    }
    incr chained [llength $flops]
    set last [lindex $flops end]
    if {[is_sync_first_stage [$last getName]]} {
        violation "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {"scan_out\[$chain\]" ni $ports} {
        violation "chain $chain ends at [join [concat $ports [lmap flop $next { $flop getName }]] {, }], not at scan_out\[$chain\]"
    }
    set wanted [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
    set domains [lsort -unique [lmap flop $flops { clock_port [[$flop findITerm CLK] getNet] }]]
    if {$domains ne $wanted} {
        violation "chain $chain holds flops of [join $domains { and }], not $wanted alone"
    }
    if {$chain != $fabric_chain} { lappend core_lengths [llength $flops] }
    puts [format "chain %2d %-10s %5d flops" $chain $wanted [llength $flops]]
}
if {$chained != [llength $scan_flops]} {
    violation "[expr {[llength $scan_flops] - $chained}] scan flops are in no chain"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    violation "core chains range from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name] && ![is_sync_first_stage [$inst getName]]} {
        violation "[$inst getName] is a $name outside the chains"
    }
}

if {$violations} {
    puts "floorplan check: $violations violations"
    exit 1
}
puts "floorplan check passed"
