# Power grid: Metal1 rails, Metal5 straps across the SRAMs' Metal4 pins, TopMetal1 stripes as the supply pins

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap

add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
foreach pair $sram_supply_pins {
  lassign $pair pin net
  add_global_connection -net $net -inst_pattern .* -pin_pattern "^$pin\$"
}
global_connect

set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $stripe_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $stripe_layer -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid core -layers [list Metal1 $stripe_layer]

# SRAM supply pins run upright on Metal4, so Metal5 straps cross them under the TopMetal1 stripes.
# Straps over the logic would run parallel to the rails and join nothing, and pdngen then fails its channel repair.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $stripe_layer]

pdngen
check_power_grid -net $supply_net
check_power_grid -net $ground_net

save_stage 4_pdn
