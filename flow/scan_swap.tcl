source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

# plain flop -> scan flop of the same drive and Vt
set swap [dict create]
foreach pair $::env(SCAN_SWAP) {
    lassign [split $pair :] plain scan
    dict set swap $plain $scan
}

set swapped 0
set inverted 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> base vt]} continue
    if {![dict exists $swap $base]} {
        if {[string match DFF* $base] || [string match SDF* $base]} { dict incr kept $base }
        continue
    }
    set target [$db findMaster "[dict get $swap $base]_ASAP7_75t_$vt"]
    if {$target eq "NULL"} {
        error "scan_swap: no scan flop for [$master getName]"
    }
    set has_q [expr {[$master findMTerm Q] ne "NULL"}]
    set connections [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $target $name]
    $scan setLocation {*}$location
    $scan setOrient $orient
    dict for {pin net} $connections {
        if {$pin eq "Q"} continue
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    # the scan flop has only QN: a flop with Q keeps its function through an inverter.
    if {$has_q && [dict exists $connections Q]} {
        set inverted_net [odb::dbNet_create $block "${name}_qn"]
        [$scan findITerm QN] connect $inverted_net
        set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_$vt"] "${name}_q_inv"]
        $inverter setLocation {*}$location
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect [dict get $connections Q]
        incr inverted
    }
    incr swapped
}
global_connect

set report [open $stage_dir/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "inverted $inverted"
dict for {base count} $kept { puts $report "not_swapped $base $count" }
close $report
puts "scan_swap: $swapped flops swapped, $inverted with an inverter"
if {[dict size $kept]} {
    error "scan_swap: flops without a scan twin: $kept"
}

save_stage scan_swap
