set top $::env(TOP)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

foreach vt {RVT LVT} {
    read_liberty -dont_use $::env(DONT_USE) [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro $::env(MACROS) { read_liberty $lib_dir/$macro.lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $platform/setRC.tcl

# as the layout's synthesis, with each unit kept whole so that its cells can be counted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4
set_port_buffer BUFx4_ASAP7_75t_R

set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
    foreach module $::env(BLACKBOXES) { lappend boxes -blackbox $module }
}
set_keep_hierarchy {*}$::env(UNITS)
read_rtl -top $top {*}$boxes $::env(RTL)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort medium
report_cell_usage > $out/unit_cells.txt
