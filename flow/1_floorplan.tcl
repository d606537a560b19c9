# Floorplan: outline from the scan netlist's area, SRAMs by tile, halos, channels and regions

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(LAYOUT_NETLIST)
link_design $::env(DESIGN_NAME)
read_timing

set db [ord::get_db]
set block [ord::get_db_block]

# Area with scan flip-flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[dict exists $scan_flops [$master getName]]} {
    set master [$db findMaster [dict get $scan_flops [$master getName]]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: cells %.0f um2 with scan, SRAMs %.0f um2" $cell_area $macro_area]

# Outline
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
if {$core_size eq ""} {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
  set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
} else {
  set sites [expr {round([lindex $core_size 0] / $site_width)}]
  set rows [expr {round([lindex $core_size 1] / $row_height)}]
}
set core_llx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_lly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + $sites * $site_width}]
set core_ury [expr {$core_lly + $rows * $row_height}]
set die_urx [expr {$core_urx + $core_llx}]
set die_ury [expr {$core_ury + $core_lly}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" \
  [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $die_urx $die_ury]

# Tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks $top_track_layer -x_offset $top_track_offset -x_pitch $top_track_pitch \
  -y_offset $top_track_offset -y_pitch $top_track_pitch

# Tiles from west to east: west column, engines, centre column, engines
set srams [sram_list]
set engines [expr {[llength $srams] / 2}]
set west_engines [expr {($engines + 1) / 2}]
set core_width [expr {$core_urx - $core_llx}]
set west_column_width [expr {round($west_column_share * $core_width / $site_width) * $site_width}]
set centre_width [expr {round($centre_column_share * $core_width / $site_width) * $site_width}]
set tile_width [expr {floor(($core_width - $west_column_width - $centre_width) / $engines / $site_width) * $site_width}]
set centre_width [expr {$core_width - $west_column_width - $engines * $tile_width}]
set x [expr {$core_llx + $west_column_width}]
for {set engine 0} {$engine < $engines} {incr engine} {
  if {$engine == $west_engines} {
    set centre_x0 $x
    set x [expr {$x + $centre_width}]
    set centre_x1 $x
  }
  set tile_x($engine) $x
  set x [expr {$x + $tile_width}]
}
puts [format "floorplan: %d engines in tiles of %.2f um, west column %.2f um, centre column %.2f to %.2f um" \
  $engines $tile_width $west_column_width $centre_x0 $centre_x1]

# SRAMs: ring SRAM on the north edge in R0, bitmap SRAM on the south edge mirrored
foreach entry $srams {
  lassign $entry inst engine role
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set offset [expr {round(($tile_width - $width) / 2 / $site_width) * $site_width}]
  set x [expr {$tile_x($engine) + $offset}]
  if {$role eq "ring"} {
    set orient R0
    set y [expr {$core_ury - $height}]
  } else {
    set orient MX
    set y $core_lly
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

# Macro legality: inside the core, on the manufacturing grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
foreach entry $srams {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $srams {
    set other_box [[lindex $other 0] getBBox]
    if {[lindex $other 0] ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      error "floorplan: [$inst getName] overlaps [[lindex $other 0] getName]"
    }
  }
}

# Halos: no rows within the halo of an SRAM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels: soft blockages beside the SRAMs outside the west and centre columns
if {$channel_blockages} {
  set columns [list [list $core_llx [expr {$core_llx + $west_column_width}]] [list $centre_x0 $centre_x1]]
  foreach role {ring bitmap} {
    set edges [list $core_llx]
    foreach entry [lsort -real -index 0 [lmap entry $srams {
      lassign $entry inst engine entry_role
      if {$entry_role ne $role} continue
      set box [$inst getBBox]
      list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]
    }]] {
      lassign $entry x0 x1 y0 y1
      lappend edges [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]
    }
    lappend edges $core_urx
    if {$role eq "ring"} {
      set y0 [expr {$y0 - $macro_halo}]
    } else {
      set y1 [expr {$y1 + $macro_halo}]
    }
    foreach {gap0 gap1} $edges {
      set pieces [list [list $gap0 $gap1]]
      foreach column $columns {
        lassign $column c0 c1
        set cut {}
        foreach piece $pieces {
          lassign $piece p0 p1
          if {$c1 <= $p0 || $c0 >= $p1} {
            lappend cut $piece
            continue
          }
          if {$c0 > $p0} {
            lappend cut [list $p0 $c0]
          }
          if {$c1 < $p1} {
            lappend cut [list $c1 $p1]
          }
        }
        set pieces $cut
      }
      foreach piece $pieces {
        lassign $piece p0 p1
        if {$p1 - $p0 < $site_width} {
          continue
        }
        create_blockage -region [list $p0 $y0 $p1 $y1] -soft
        puts [format "floorplan: channel %.2f %.2f %.2f %.2f" $p0 $y0 $p1 $y1]
      }
    }
  }
}

# Decision loop regions, one per engine in the middle of its band. The rows above and below are left to the ring
# port and the bitmap cache, which their SRAM pin registers hold against the SRAMs.
set sram_height [microns [[[lindex $srams 0 0] getMaster] getHeight]]
set band_y0 [expr {$core_lly + $sram_height + $macro_halo}]
set band_y1 [expr {$core_ury - $sram_height - $macro_halo}]

proc unit_cells {engine units} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [engine_of [$inst getName]] != $engine} {
      continue
    }
    foreach unit $units {
      if {[regexp [unit_regex $unit] [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc cells_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[dict exists $::scan_flops [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $::scan_flops [$master getName]]]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

for {set engine 0} {$engine < $engines} {incr engine} {
  set x0 $tile_x($engine)
  set x1 [expr {$x0 + $tile_width}]
  set ring_height [expr {[cells_area [unit_cells $engine $ring_port_units]] / $edge_unit_density / $tile_width}]
  set bitmap_height [expr {[cells_area [unit_cells $engine $bitmap_units]] / $edge_unit_density / $tile_width}]
  set free_y0 [expr {$band_y0 + $bitmap_height}]
  set free_y1 [expr {$band_y1 - $ring_height}]
  set free_height [expr {$free_y1 - $free_y0}]

  set cells [unit_cells $engine $loop_units]
  set area [expr {[cells_area $cells] / $loop_region_density}]
  set height [expr {min($free_height, ($band_y1 - $band_y0) / 2)}]
  set width [expr {min($tile_width - 2 * $macro_halo, $area / $height)}]
  set height [expr {min($free_height, $area / $width)}]
  set loop_x0 [expr {round((($x0 + $x1) / 2 - $width / 2) / $site_width) * $site_width}]
  set loop_y0 [expr {round((($free_y0 + $free_y1) / 2 - $height / 2) / $row_height) * $row_height}]
  set loop_x1 [expr {$loop_x0 + round($width / $site_width) * $site_width}]
  set loop_y1 [expr {$loop_y0 + round($height / $row_height) * $row_height}]

  set region [odb::dbRegion_create $block decision_loop_$engine]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $loop_x0] [dbu $loop_y0] [dbu $loop_x1] [dbu $loop_y1]
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "floorplan: region decision_loop_%d %.2f %.2f %.2f %.2f, %d cells" \
    $engine $loop_x0 $loop_y0 $loop_x1 $loop_y1 [llength $cells]]
}

report_design_area
save_stage 1_floorplan
