set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)

# libraries, slow and fast
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
    foreach vt $::env(FLOW_VT) {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $libdir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
    }
    foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty -corner $corner $libdir/$macro.lib
    }
}

# design
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(FLOW_VT) {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(DESIGN_NAME)
}

# constraints and wire estimates
# Behind the tree the port budgets count from the mean clock arrival, which
# the sdc reads off the timer, so the wires are estimated before it is read.
set block [ord::get_db_block]
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Repair leaves the nets of ports under case analysis alone, and the limits are
# not timed on them, so the hold on scan_en is lifted for the script and put back.
proc with_scan_enable_free {script} {
    unset_case_analysis [get_ports scan_en]
    uplevel 1 $script
    set_case_analysis 0 [get_ports scan_en]
}

proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
    write_def $stage_dir/$name.def
}

# fill and decap cells of every Vt
proc fill_masters {} {
    set masters {}
    foreach vt $::env(FLOW_VT) {
        foreach cell $::env(FILL_CELLS) { lappend masters ${cell}_ASAP7_75t_$vt }
    }
    return $masters
}

# pins of a net, to tell which nets an eco round changed
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

# the round's destroyed wires routed again, with the count of router markers left
proc route_changed_nets {} {
    global stage_dir
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
    detailed_route -check_only -output_drc $stage_dir/check_drc.rpt
    set_thread_count $::env(FLOW_THREADS)
    set markers 0
    set report [open $stage_dir/check_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type*" $line]} { incr markers }
    }
    close $report
    return $markers
}
