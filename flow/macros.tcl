source $::env(FLOW_DIR)/load.tcl

proc unit_of {name} {
    return [lindex [split $name "./"] 0]
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        lappend nets $net
    }
    return $nets
}

# units of unnamed cells: each takes the unit of the nearest register that it feeds
set label [dict create]
set queue {}
foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {[string match u_* $unit]} {
        dict set label [$inst getId] $unit
        lappend queue $inst
    }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set unit [dict get $label [$inst getId]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[dict exists $label [$source getId]] || [[$source getMaster] isBlock]} continue
            dict set label [$source getId] $unit
            lappend queue $source
        }
    }
}

proc label_of {inst} {
    global label
    if {[dict exists $label [$inst getId]]} {
        return [dict get $label [$inst getId]]
    }
    return top
}

# macros and the units that their pins reach through the memory wrappers' logic
set wrappers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend wrappers [unit_of [$inst getName]] }
}
set macros [open $stage_dir/macros.tsv w]
set affinity [open $stage_dir/affinity.tsv w]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    puts $macros [join [list $name [$master getName] [expr {double([$master getWidth]) / $dbu}] \
        [expr {double([$master getHeight]) / $dbu}]] "\t"]
    set reached [dict create]
    foreach pin [$inst getITerms] {
        set start [$pin getNet]
        if {$start eq "NULL" || [$start getSigType] ne "SIGNAL"} continue
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} continue
        set direction [[$pin getMTerm] getIoType]
        set seen [dict create [$start getId] 1]
        set frontier [list $start]
        set units {}
        for {set depth 0} {$depth < 6 && [llength $frontier] && ![llength $units]} {incr depth} {
            set next {}
            foreach net $frontier {
                if {[llength [$net getITerms]] > 80} continue
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {$other eq $inst} continue
                    set unit [label_of $other]
                    if {$unit ni $wrappers} {
                        if {[string match u_* $unit] && $unit ni $units} { lappend units $unit }
                        continue
                    }
                    foreach onward [signal_nets $other] {
                        if {[dict exists $seen [$onward getId]]} continue
                        dict set seen [$onward getId] 1
                        lappend next $onward
                    }
                }
            }
            set frontier $next
        }
        foreach unit $units {
            set key "$unit\t$direction"
            set share [expr {1.0 / [llength $units]}]
            dict set reached $key [expr {[dict exists $reached $key] ? [dict get $reached $key] + $share : $share}]
        }
    }
    dict for {key count} $reached {
        puts $affinity "$name\t$key\t$count"
    }
}
close $macros
close $affinity

# cell area of each unit
set areas [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    dict incr areas [label_of $inst] [expr {[$master getWidth] * [$master getHeight]}]
}
set units [open $stage_dir/units.tsv w]
dict for {unit area} $areas {
    puts $units "$unit\t[expr {double($area) / $dbu / $dbu}]"
}
close $units

set core [$block getCoreArea]
set box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
exec python3 $::env(FLOW_DIR)/place_macros.py $stage_dir {*}$box
source $stage_dir/macros_placed.tcl

save_stage macros
