# Hand-off views of a finished layout: abstract, netlist, parasitics and constraints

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

write_abstract_lef $out/$name.lef
write_verilog $out/$name.v
write_sdc $out/$name.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$name.spef
