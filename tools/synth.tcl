lassign $argv file_list sdc_file out_dir
set top $::env(TOP)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(NUM_THREADS)

# libraries, slow corner
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# the macro views are in ns and pF and must follow a library that sets ps and fF
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

# cells kept out
# flops without a scan twin, latches, and the scan flops that layout swaps in
set_dont_use {*/DFFHQx4_* */DFFLQx4_* */DFFLQN* */DFFASRHQN* */DHLx* */DLLx* */SDF* */*x1p*_ASAP7_* */*xp*_ASAP7_*}

# design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_clock_gating -cells ICGx1_ASAP7_75t_L

# sources
set files {}
set includes {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match +incdir+* $line]} {
        lappend includes [string range $line 8 end]
    } else {
        lappend files $line
    }
}
close $list
set include_args {}
foreach dir $includes { lappend include_args -include $dir }
read_rtl -top $top {*}$include_args {*}$files

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# clock gates and stages for the equivalence check
write_hints $out_dir/hints

report_results
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
write_netlist $out_dir/$top.v
