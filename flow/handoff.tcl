# Hand-off views of a finished layout: abstract and netlist

source [file join [file dirname [info script]] common.tcl]

foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_FROM).odb
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
file mkdir $out

# Every layer in use is blocked over the whole die, so the chip reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# Supply pins clear of the obstruction
# The abstract blocks the stripe layer under the supply pins as well, where a chip grid on the layer above must drop
# its vias. That layer's obstruction is written again as the die less each supply pin grown by the layer's spacing.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer $stripe_layer]
set margin [$layer getSpacing]
set keepouts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
}
if {[llength $keepouts] == 0} {
  error "handoff: no supply pin on $stripe_layer"
}

# The die in slabs between the keepouts' x edges, each slab less the keepouts that span it
set die [$block getDieArea]
set edges [list [$die xMin] [$die xMax]]
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  lappend edges [expr {max([$die xMin], min([$die xMax], $x0))}] [expr {max([$die xMin], min([$die xMax], $x1))}]
}
set edges [lsort -integer -unique $edges]
set obstructions {}
foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
  set spans [lsort -integer -index 0 [lmap keepout $keepouts {
    if {[lindex $keepout 0] > $x0 || [lindex $keepout 2] < $x1} continue
    list [lindex $keepout 1] [lindex $keepout 3]
  }]]
  set y [$die yMin]
  foreach span $spans {
    lassign $span y0 y1
    if {$y0 > $y} {
      lappend obstructions [list $x0 $y $x1 [expr {min($y0, [$die yMax])}]]
    }
    set y [expr {max($y, $y1)}]
  }
  if {$y < [$die yMax]} {
    lappend obstructions [list $x0 $y $x1 [$die yMax]]
  }
}

set channel [open $out/$name.lef]
set text [read $channel]
close $channel
set rects [join [lmap box $obstructions {
  format "     RECT  %s %s %s %s ;" {*}[lmap value $box {format %.3f [microns $value]}]
}] \n]
set pattern "(\n    LAYER $stripe_layer ;\n)(     RECT \[^\n\]*\n)+"
if {[regsub $pattern $text "\\1$rects\n" text] != 1} {
  error "handoff: no obstruction on $stripe_layer in $out/$name.lef"
}
set channel [open $out/$name.lef w]
puts -nonewline $channel $text
close $channel
puts "handoff: [llength $obstructions] obstructions on $stripe_layer,\
  [llength $keepouts] supply pin shapes clear by [microns $margin] um"
write_verilog $out/$name.v
