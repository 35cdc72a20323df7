set top $::env(TOP)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner, RVT and LVT only
foreach vt {RVT LVT} {
    read_liberty -dont_use $::env(DONT_USE) [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# macros last, so the cells set the units
foreach macro $::env(MACROS) {
    if {[file exists $macro]} {
        read_liberty $macro
    } else {
        read_liberty $lib_dir/$macro.lib
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $platform/setRC.tcl

# registers stay one to one with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4
set_port_buffer BUFx4_ASAP7_75t_R

set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
    foreach module $::env(BLACKBOXES) { lappend boxes -blackbox $module }
}
read_rtl -top $top {*}$boxes $::env(RTL)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort medium -stages $out/stages
write_hints $out/hints

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
