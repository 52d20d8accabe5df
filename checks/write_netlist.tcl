read_db $::env(NETLIST_DB)

# tap, fill and decap cells have supply pins only and no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
puts "write_netlist: [llength $physical] cell types without signal pins left out"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
