# Runs of the patched bench, one plusargs entry a line. The bench check allows twelve runs, so the STATUS clear's
# runs and the starved blocks follow short runs of release 2.0 in the same simulation.
+test=workload
+test=backpressure
+test=truncation
+test=geometry
+test=errors,status_clear
+test=large
+test=carry,starved
+test=short_blocks,clear_saturation
+test=core_reset
+test=reg_reset,clear_resets,clear_capture_reset
+test=stalls +seed=1
+test=registers,clear_cycle,clear_late,clear_slow
