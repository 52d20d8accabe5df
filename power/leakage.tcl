set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM
set corner $::env(LEAKAGE_CORNER)
set suffix [string toupper $corner]

# libraries of the one corner
# A session loads one corner only. With both loaded, the internal power of the
# ss scene read 18% above that of an ss session of its own, though leakage agreed.
foreach vt $::env(FLOW_VT) {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libdir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib.gz
    }
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $libdir/$macro.lib
}

# design
if {[file extension $::env(LEAKAGE_INPUT)] eq ".odb"} {
    read_db $::env(LEAKAGE_INPUT)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(FLOW_VT) {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $::env(LEAKAGE_INPUT)
}

# the case analysis of scan_en sets the states that state-dependent leakage is taken in
read_sdc $::env(FLOW_SDC)

# total of the session
with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    error "leakage: no total leakage in report_power"
}

# every leaf instance
set scene [sta::cmd_scene]
set table [open $::env(LEAKAGE_OUT) w]
puts $table "# corner $corner"
puts $table "# report_power_leakage_w $total"
puts $table "instance\tcell\tleakage_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table "$name\t[get_property $inst ref_name]\t[lindex [sta::instance_power $inst $scene] 2]"
}
close $table
puts "leakage: $corner [format %.4f [expr {$total * 1e3}]] mW, written to $::env(LEAKAGE_OUT)"
