proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power ratio: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "power ratio: cannot read $path"
        exit 1
    }
    return $path
}

# standard-cell power is the sum of the sequential, combinational and clock rows, so macros and pads stay out
proc cell_power {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set sum 0.0
    foreach group {Sequential Combinational Clock} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]
            || ![string is double -strict $total]} {
            puts "power ratio: no $group row in $report"
            exit 1
        }
        set sum [expr {$sum + $total}]
    }
    return $sum
}

set libraries [need POWER_LIBS]
set netlist [need_file [need POWER_NETLIST]]
set constraints [need_file [need POWER_SDC]]
set scope [need POWER_SCOPE]
set limit [need POWER_LIMIT_PCT]
set output [need POWER_OUTPUT]
set windows [list full [need_file [need POWER_FULL_VCD]] idle [need_file [need POWER_IDLE_VCD]]]

foreach library $libraries {
    read_liberty [need_file $library]
}
read_verilog $netlist
link_design [need TOP]
read_sdc $constraints
if {[info exists env(POWER_SPEF)] && $env(POWER_SPEF) ne ""} {
    read_spef [need_file $env(POWER_SPEF)]
    set parasitics "extracted parasitics"
} else {
    set parasitics "no parasitics"
}

foreach {window vcd} $windows {
    read_vcd -scope $scope $vcd
    set report $output/power_$window.rpt
    report_power > $report
    report_activity_annotation > $output/activity_$window.rpt
    set power($window) [cell_power $report]
}

if {$power(full) <= 0.0} {
    puts "power ratio: full-load power is $power(full) W"
    exit 1
}
set ratio [expr {100.0 * $power(idle) / $power(full)}]
puts [format "power ratio: standard cells %.3f mW full load, %.3f mW idle, ratio %.1f%% (limit %s%%, typical, %s)" \
    [expr {1e3 * $power(full)}] [expr {1e3 * $power(idle)}] $ratio $limit $parasitics]
if {$ratio > $limit} {
    puts "power ratio: idle power is over the limit"
    exit 1
}
exit 0
