# Runs of the patched bench, one plusargs entry a line. The bench check allows twelve runs, so the STATUS clear's
# runs follow three short runs of release 2.0 in the same simulation.
+test=workload
+test=backpressure
+test=truncation
+test=geometry
+test=errors,status_clear
+test=large
+test=carry
+test=short_blocks
+test=core_reset
+test=reg_reset,clear_resets
+test=stalls +seed=1
+test=registers,clear_cycle
