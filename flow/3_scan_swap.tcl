# Scan flip-flops: every flip-flop becomes its scan twin, test enable on scan_en, scan data left for stitching

source [file join [file dirname [info script]] common.tcl]

load_stage 2_pins
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# The twins have two more pins, so each flip-flop is made anew under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_flops $plain]} {
    continue
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set placement [list [$inst getOrient] {*}[$inst getLocation] [$inst getPlacementStatus]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $plain]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  lassign $placement orient x y status
  $twin setOrient $orient
  $twin setLocation $x $y
  $twin setPlacementStatus $status
  if {$region ne "NULL"} {
    $region addInst $twin
  }
  incr swapped
}
puts "scan: $swapped flip-flops swapped"

# No plain flip-flop may remain
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_flops $master]} {
    error "scan: $master [$inst getName] is still a plain flip-flop"
  }
}

# Repair and timing-driven placement must not buffer between the two stages of a synchronizer.
dict for {first second} [sync_pairs] {
  [[$first findITerm Q] getNet] setDoNotTouch 1
  puts "scan: synchronizer [$first getName] -> [$second getName]"
}

report_design_area
save_stage 3_scan_swap
