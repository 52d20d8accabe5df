source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails with a via stack at every M9 crossing
set m9_pitch $::env(PDN_M9_PITCH)
set m9_width $::env(PDN_M9_WIDTH)
set cuts $::env(PDN_STACK_CUTS)
set cut_pitch $::env(PDN_CUT_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
foreach layer $::env(PDN_RAIL_LAYERS) {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $::env(PDN_M9_OFFSET) -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $cuts -cut_pitch $cut_pitch

# macro supply pins
# M8 carries no straps. It runs parallel to the rails and to the macros' M4
# pins, so a strap there hides them from the M9 stacks. Over the macros alone
# such straps raised the drop at the macro pins from 1.0% to 3.5%.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $::env(PDN_MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M9} -max_columns $::env(PDN_MACRO_CUTS) -cut_pitch $cut_pitch

pdngen -failed_via_report $stage_dir/failed_vias.rpt

save_stage pdn
