set_thread_count $::env(FLOW_THREADS)
read_db $::env(VIEWS_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# taps, fill and decap carry no signal and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal [$master isBlock]
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
