source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set dbu [$block getDefUnits]

# scan flops where global placement left them, with the clock net of each;
# spare flops stay outside the chains
set flops [open $stage_dir/scan_flops.tsv w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    puts $flops [format "%s\t%.3f\t%.3f\t%s" [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [[[$inst findITerm CLK] getNet] getName]]
}
close $flops

exec python3 $::env(FLOW_DIR)/scan_chains.py $stage_dir/scan_flops.tsv $stage_dir/chains.tsv

proc output_net {inst} {
    global block
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# stitch: scan_in -> SI ... QN -> SI ... QN -> scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chains [open $stage_dir/chains.tsv]
set previous {}
set chain -1
while {[gets $chains line] >= 0} {
    lassign [split $line "\t"] index position name
    set inst [$block findInst $name]
    if {$index != $chain} {
        if {$chain >= 0} { lappend tails $chain $previous }
        set chain $index
        [$inst findITerm SI] connect [$block findNet "scan_in\[$index\]"]
    } else {
        [$inst findITerm SI] connect [output_net $previous]
    }
    set previous $inst
}
close $chains
lappend tails $chain $previous

# scan outputs: drop the constant driver, buffer the last flop to the port
foreach {index tail} $tails {
    set port_net [$block findNet "scan_out\[$index\]"]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        foreach input [$driver getITerms] {
            set net [$input getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            $input disconnect
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                set tie [[lindex [$net getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect [output_net $tail]
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$tail getLocation]
    $buffer setPlacementStatus PLACED
}
global_connect

save_stage scan_stitch
