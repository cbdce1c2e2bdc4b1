set top kahala_sched
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set thread_count $::env(NUM_THREADS)
set netlist $build_dir/synth/$top.v

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
    lappend slow_libs $lib_dir/$master.lib
}
set sdc_file constraints/func.sdc
set shift_sdc_file constraints/shift.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx*}

# floorplan
set site asap7sc7p5t
set target_utilization 0.56
set aspect_ratio 1.6
set core_margin 2.16
# outline frozen at the RTL freeze (commit 31ec208), in rows and sites of the core: 339.12 x 210.33 um
set frozen_core_rows 779
set frozen_core_sites 6280
# hold repair lands on macro inputs, which need 50 ps at every corner
set hold_buffers_per_macro_input 2
set hold_buffer_master BUFx2_ASAP7_75t_R
# band shares of the height left beside the SRAM row, north to south
set band_shares {ingress 40 read 15 crossbar 30 rail 36}

# macros
set sram_master fakeram_256x128
set ledger_master fakeram7_64x28
set table_master fakeregfile_128x64
set bank_count 8
set rail_count 8
set min_channel_width 5.0
set sram_back_gap 0.864
set macro_halo 1.08
set table_access_layer M5
set channel_mouth_depth 6.0

# pins
set pin_layers_horizontal M4
set pin_layers_vertical {M3 M5}
set pin_min_distance 0.144
set clock_ports {core_clk fabric_clk}

# power grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
# M5 straps every 5.4 um keep a rail that ends at a macro within about 5 um of its last via
# M8 and M9 are 2 um wide, the most that the kit allows there, and pairs keep 1 um apart, which the kit asks
# of wires over 1 um wide that run side by side
# every sixth VDD strap on M9 (from x = 10.8 um, 43.2 um apart) lies under a bump column, and VSS 3 um to its west
set strap_layers {
    M5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.0}
    M6 {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
    M7 {width 0.544 spacing 0.128 pitch 10.8 offset 4.0}
    M8 {width 2.0 spacing 1.0 pitch 7.2 offset 6.0}
    M9 {width 2.0 spacing 1.0 pitch 7.2 offset 5.64}
}
# straps over each macro, from its M4 supply rails up
# a table draws about 7.5 mW on 8.4 by 33.6 um, so it carries its own M6 and M7, and a ledger is lower than the M6 pitch
set macro_straps [dict create \
    $sram_master {
        M5 {width 0.12 spacing 0.072 pitch 4.0 offset 0.6}
    } \
    $table_master {
        M5 {width 0.12 spacing 0.072 pitch 2.0 offset 0.6}
        M6 {width 0.288 spacing 0.096 pitch 2.4 offset 0.6}
        M7 {width 0.544 spacing 0.128 pitch 5.4 offset 1.0}
    } \
    $ledger_master {
        M5 {width 0.12 spacing 0.072 pitch 4.0 offset 0.6}
        M6 {width 0.288 spacing 0.096 pitch 2.4 offset 0.6}
    }]
# macro grids end inside the placement halo, so that the rails beside a macro keep their vias up to M5
set macro_grid_halo 0.72
# the default via arrays between these straps break the cut spacing rules of the kit
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# the platform gives M8 and M9 no resistance, which stops drop analysis
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# scan
set scan_chain_count 16
set fabric_chain 15
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage {*stage1* *meta*}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# spare cells, near the sequencer and the register block
set spare_anchors {*u_sequencer* *u_regs*}
set spare_masters {
    NAND2xp5_ASAP7_75t_R 4 NOR2xp33_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4 AO22x1_ASAP7_75t_R 2
    OAI21xp5_ASAP7_75t_R 2 XOR2xp5_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_R 4
}
set spare_tie_low TIELOx1_ASAP7_75t_R

# placement
set region_stripe_rows 4
set sequencer_width 16.0
set register_block_width 22.0
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R

# clock tree, routing and final views

# corners
# shift mode is timed at both corners too, in scenes named shift_slow and shift_fast
set corners {slow fast}
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
# the macros have one typical view, which serves both corners
foreach master $macro_masters {
    lappend fast_libs $lib_dir/$master.lib
}
# typical cells, for the hand-off timing model alone
set typical_libs {}
foreach vt {LVT RVT SLVT} {
    lappend typical_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach master $macro_masters {
    lappend typical_libs $lib_dir/$master.lib
}
set extraction_rules $platform_dir/rcx_patterns.rules

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_tree_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 45
set clock_trunk_layers M6-M7
set unit_clock_gate_pattern {*u_clock_gate.u_icg}
set unit_gate_spacing 2.0
set macro_clock_pins {clk wclk rclk}
set unit_gates_per_buffer 8
# sizes for a gate that drives its unit's tree itself
set unit_gate_sizes {ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_SL}
# the chain below a unit gate carries the delay that the builder had put above it
set unit_chain_buffer BUFx4_ASAP7_75t_L
set unit_chain_driver BUFx12f_ASAP7_75t_L
# a gate that moved further than this, in um, to reach the root gets strong links to carry the clock back
set unit_chain_travel 60
set unit_chain_limit 16
# macro clock pins lead their unit's registers by this window, in ps
set macro_clock_lead {30 40}
set macro_clock_candidates 10
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# a macro clocked too early takes up to this many delay links ahead of its buffer
set macro_delay_buffer BUFx2_ASAP7_75t_L
set macro_delay_limit 4
# sizes tried for a delay link that overshoots the window
set macro_delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# estimate of a macro clock branch, in ps and ps per um, and the farthest branch taken, in um
set macro_buffer_delay 40
set macro_wire_delay 0.2
set macro_tap_reach 120
# a late macro that no branch within reach brings into the window gets a feeder of this size at an earlier
# branch, which arrives at least this many ps before the macro's target
set macro_feeder_buffer BUFx12f_ASAP7_75t_L
set macro_feeder_least 30
set small_tree_buffer BUFx4_ASAP7_75t_L

# timing repair after the tree
set setup_margin 0
set hold_margin 5
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# sign-off picks the register that sets the port budgets at each corner alone, a few ps from the flow's pick
set port_hold_margin 15
# sign-off holds these at a constant in both modes
set constant_ports {scan_en scan_mode}

# global route
set layer_adjustments {M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
# the margin after the tree covers the routes to come, so hold is only met here
set route_hold_margin 0
set crossbar_layers {M4 M6}
# the band routes without detour at about 67% of the adjusted capacity on M4
set crossbar_usage_limit 70.0

# detailed route and fill
# the placer asks for fillers of every threshold flavour in the rows
set filler_masters {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_masters ${cell}_ASAP7_75t_$flavour
    }
}

