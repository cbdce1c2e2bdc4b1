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
# each macro's M4 supply rails climb through the straps of its own grid to the first core layer above them
set macro_connects [list M4 M5 {} M5 M6 {} M6 M7 [list -cut_pitch $cut_pitch_m6_m7] M7 M8 {}]
dict for {master straps} $macro_straps {
    define_pdn_grid -name $master -macro -cells $master -halo [lrepeat 4 $macro_grid_halo] -grid_over_boundary
    dict for {layer strap} $straps {
        add_pdn_stripe -grid $master -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
            -pitch [dict get $strap pitch] -offset [dict get $strap offset]
    }
    set top [lindex [dict keys $straps] end]
    foreach {lower upper options} $macro_connects {
        add_pdn_connect -grid $master -layers [list $lower $upper] {*}$options
        if {$lower eq $top} break
    }
}

pdngen

foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
