set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(FLOW_THREADS)

# libraries of this corner alone
set suffix [string toupper $corner]
foreach vt $::env(FLOW_VT) {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libdir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib.gz
    }
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $libdir/$macro.lib
}

read_db $::env(VIEWS_DB)

# port budgets count from the clock tree only once it is flagged as built
set routed [expr {$::env(VIEWS_LAYOUT) eq "routed"}]
set ::clock_tree_built $routed
