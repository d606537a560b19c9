# Zebrafinch-EDEC, functional mode of the 160 MHz speed grade
# The same constraints as the 140 MHz product's functional mode, with the core clock at 6.25 ns and crossings and
# asynchronous inputs bounded at 6.0 ns, one core period less the setup uncertainty.
set ::edec_core_period 6.25
set ::edec_crossing_bound 6.0
source [file join [file dirname [file normalize [info script]]] edec_func.sdc]
