read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# leaf nets of the register tree, walked from the clock port through buffers and gates
set leaves {}
set nets [list [[$block findBTerm $::env(FAULT_CLOCK)] getNet]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        if {![$iterm isInputSignal] || [$master isBlock]} continue
        if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        } elseif {[$master isSequential]} {
            incr registers
        }
    }
    if {$registers > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend leaves [list $registers [$driver getName]]
    }
}
if {[llength $leaves] == 0} {
    error "weak_clock_leaf: no buffer drives registers"
}

# the buffer with the most registers, the first by name among equals
lassign [lindex [lsort -integer -decreasing -index 0 [lsort -index 1 $leaves]] 0] registers name
set leaf [$block findInst $name]
set old [[$leaf getMaster] getName]
# the clock tree stage holds the tree's cells, and the database refuses to swap a held cell
$leaf setDoNotTouch 0
$leaf swapMaster [[ord::get_db] findMaster $::env(FAULT_MASTER)]
puts "weak_clock_leaf: $name $old is now $::env(FAULT_MASTER), $registers registers behind it"
write_db $::env(FAULT_OUTPUT)
