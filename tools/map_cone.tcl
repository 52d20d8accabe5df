lassign $argv cone top netlist
set cells [lrange $argv 3 end]

# the named cells alone
read_liberty {*}$::env(MAP_CONE_LIBS)
set_dont_use *
unset_dont_use $cells

# an output that equals an input or another output is written as an assign, not a buffer
set_port_buffer -none

read_rtl -top $top $cone
synthesize -goal area -effort high
write_netlist -flat $netlist
report_cell_usage -flat
