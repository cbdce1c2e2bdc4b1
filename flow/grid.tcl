source flow/common.tcl
load_stage pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {layer strap} $strap_layers {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macro grids
# M5 straps over every macro join its M4 supply rails to the core grid's M6
set tall_macros [lsearch -all -inline -not $macro_masters $ledger_master]
define_pdn_grid -name macros -macro -cells $tall_macros -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width [dict get $sram_strap width] -spacing [dict get $sram_strap spacing] \
    -pitch [dict get $sram_strap pitch] -offset [dict get $sram_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# the ledgers are lower than the M6 pitch and carry M6 straps of their own up to M7
define_pdn_grid -name ledgers -macro -cells $ledger_master -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid ledgers -layer M5 -width [dict get $sram_strap width] -spacing [dict get $sram_strap spacing] \
    -pitch [dict get $sram_strap pitch] -offset [dict get $sram_strap offset]
add_pdn_stripe -grid ledgers -layer M6 -width [dict get $ledger_strap width] -spacing [dict get $ledger_strap spacing] \
    -pitch [dict get $ledger_strap pitch] -offset [dict get $ledger_strap offset]
add_pdn_connect -grid ledgers -layers {M4 M5}
add_pdn_connect -grid ledgers -layers {M5 M6}
add_pdn_connect -grid ledgers -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
