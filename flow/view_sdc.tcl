set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}
set mode $::env(VIEW_MODE)
set_thread_count 2

# slow corner, as the flow builds the trees
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach part {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $part $vt].lib.gz
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# The parasitics come ahead of the constraints, as in sign-off, because the
# port budgets count from the register nearest the mean clock arrival, which
# is found when the SDC is read.
read_def $::env(FLOW_BUILD)/final.def
read_spef $::env(FLOW_BUILD)/final.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc $::env(VIEWS_BUILD)/fold_engine.$mode.sdc
