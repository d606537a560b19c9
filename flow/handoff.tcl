# Hand-off views of a finished layout: abstract, netlist and constraints

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_FROM).odb
read_timing
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
file mkdir $out

# Every layer in use is blocked over the whole die, TopMetal1 under the supply pins too, so the chip reaches the block
# only at its pins.
write_abstract_lef -bloat_occupied_layers $out/$name.lef
write_verilog $out/$name.v
write_sdc $out/$name.sdc
