set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out/reports

set_thread_count $::env(SYNTH_THREADS)

# libraries: lvt first, as it sets the flops and units, then slvt, then the srams
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, so hand clones and reset copies survive
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESET)

# units keep their names for the floorplan, but logic is optimised across them
set_keep_hierarchy -all -across

set_layout_estimate -figures $::env(SYNTH_FIGURES)

set includes {}
foreach dir $::env(SYNTH_INCLUDES) {
    lappend includes -include $dir
}
read_rtl -top $top {*}$includes {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/equiv

write_netlist -flat -paths $out/$top.v
write_hints $out/equiv

# reports
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 50 -format end > $out/reports/endpoints.txt
report_checks -path_count 5 > $out/reports/paths.txt
report_check_types -max_slew -max_capacitance > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt

# cells, flops and area by top-level instance
set cells {}
set flops {}
set area {}
foreach cell [get_cells *] {
    set unit [lindex [split [get_full_name $cell] /] 0]
    if {$unit eq [get_full_name $cell] && ![get_property $cell is_macro]} {
        set unit $top
    }
    if {![dict exists $cells $unit]} {
        dict set cells $unit 0
        dict set flops $unit 0
        dict set area $unit 0.0
    }
    dict incr cells $unit
    dict incr flops $unit [string match {*DFF*} [get_property $cell ref_name]]
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}
set units [open $out/reports/units.txt w]
puts $units [format "%-16s %8s %8s %10s" unit cells flops area_um2]
foreach {unit value} [lsort -stride 2 -index 1 -real -decreasing $area] {
    puts $units [format "%-16s %8d %8d %10.1f" $unit [dict get $cells $unit] [dict get $flops $unit] $value]
}
close $units
