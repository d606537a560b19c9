# Kit-update ECO trial on the placed database: decision-loop setup slack at slow
set_thread_count 4
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source [file join $root eco replace_banned.tcl]

# Kit: derived (default) or installed, for the figure before the update
set kit_mode derived
if {[info exists ::env(ECO_TRIAL_KIT)]} {
  set kit_mode $::env(ECO_TRIAL_KIT)
}
set kit [file join $root build kit_eco]
if {$kit_mode eq "derived"} {
  set liberty $kit/sg13g2_stdcell_slow_1p08V_125C.lib
  set rc $kit/setRC.tcl
} elseif {$kit_mode eq "installed"} {
  set liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set rc $platform/setRC.tcl
} else {
  error "ECO_TRIAL_KIT must be derived or installed"
}

# Placed database
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
if {[info exists ::env(ECO_LEFS)]} {
  set lefs $::env(ECO_LEFS)
}
read_liberty $liberty
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
if {[file extension $::env(ECO_DATABASE)] eq ".odb"} {
  read_db $::env(ECO_DATABASE)
} else {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(ECO_DATABASE)
}
read_sdc $::env(ECO_SDC)
source $rc

# Replacement
if {$kit_mode eq "derived"} {
  set stream [open $kit/dont_use.txt]
  set_dont_use [split [string trim [read $stream]]]
  close $stream
  estimate_parasitics -placement
  replace_banned_cells $kit/banned_cells.txt
  detailed_placement
  check_placement
}
estimate_parasitics -placement

# Decision loop
set patterns {*mqdec* *ctx_table* *ctxsel*}
if {[info exists ::env(ECO_LOOP_PATTERNS)]} {
  set patterns $::env(ECO_LOOP_PATTERNS)
}
set loop_registers {}
foreach register [all_registers -cells] {
  foreach pattern $patterns {
    if {[string match $pattern [get_full_name $register]]} {
      lappend loop_registers $register
      break
    }
  }
}
if {[llength $loop_registers] == 0} {
  error "ECO trial: no register matches $patterns"
}
set paths [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  error "ECO trial: no timed path between the [llength $loop_registers] loop registers"
}
set slack [get_property [lindex $paths 0] slack]
report_checks -from $loop_registers -to $loop_registers -path_delay max -fields {slew cap fanout} -digits 3
report_checks -from $loop_registers -to $loop_registers -path_delay max -group_path_count 10 -format end
puts "ECO trial ($kit_mode kit): [llength $loop_registers] loop registers"
puts [format "ECO trial (%s kit): loop setup slack at slow %.3f ns" $kit_mode $slack]
report_worst_slack -max
