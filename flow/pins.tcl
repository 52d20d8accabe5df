source $::env(FLOW_DIR)/load.tcl

set ports [open $stage_dir/ports.tsv w]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $ports "[$bterm getName]\t[$bterm getIoType]"
}
close $ports

set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set boxes [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]

exec python3 $::env(FLOW_DIR)/place_pins.py $stage_dir/ports.tsv $stage_dir/pins_placed.tcl {*}$boxes
source $stage_dir/pins_placed.tcl

save_stage pins
