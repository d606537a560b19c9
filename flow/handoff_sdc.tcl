# Constraints of one mode as the timer reads them on the finished layout, each port budget on its reference pin

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_FROM).odb
read_sdc $::env(HANDOFF_SDC)
file mkdir [file dirname $::env(HANDOFF_OUT)]
write_sdc $::env(HANDOFF_OUT)
