# M8 rails and wide M9 straps

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]
set m2 [$tech findLayer M2]
set m4 [$tech findLayer M4]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

# Find the supply vias that land on M8
# Every M2 to M9 stack and every macro pin stack passes M8 on its own net.
set ::m8_vias [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
      if {[$via getTopLayer] eq $m8 || [$via getBottomLayer] eq $m8} {
        dict lappend ::m8_vias $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc touches_via {net rail} {
  lassign $rail x0 y0 x1 y1
  foreach via [dict get $::m8_vias $net] {
    lassign $via via_x0 via_y0 via_x1 via_y1
    if {$via_x1 > $x0 && $via_x0 < $x1 && $via_y1 > $y0 && $via_y0 < $y1} {
      return 1
    }
  }
  return 0
}

# Copy the row rails to M8
# Each M2 rail gets an M8 rail of 0.2 um above it, which the stacks of its own
# net pass through. The M8 rails carry current across the rows between the
# straps, and 0.07 um is left between neighbouring rails of the two nets.
# A stack on the end of a rail has an M8 pad, and the grid generator's fill
# on it, that reach up to 0.04 um past the rail's end. Each rail is drawn long
# enough to cover every M8 shape of its net that lies within its band and
# meets it, so that no step shorter than the deck's 40 nm feature length
# (M8.L.1) is left on its outline.
set rail_half [expr {$microns / 10}]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set row_rails 0
set lengthened 0
foreach net {VDD VSS} {
  set dbnet [$block findNet $net]
  set rails {}
  set m8_shapes [dict create]
  foreach swire [$dbnet getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax]]
      }
      # The net's M8 shapes, filed under the row boundary nearest to each
      set shapes {}
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
        lassign [$box getViaXY] via_x via_y
        foreach layer_box [$via getBoxes] {
          if {[$layer_box getTechLayer] eq $m8} {
            lappend shapes [list [expr {$via_x + [$layer_box xMin]}] [expr {$via_y + [$layer_box yMin]}] \
                                 [expr {$via_x + [$layer_box xMax]}] [expr {$via_y + [$layer_box yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m8} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach shape $shapes {
        set centre [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]
        set row_y [expr {$row_base + round(double($centre - $row_base) / $row_pitch) * $row_pitch}]
        dict lappend m8_shapes $row_y $shape
      }
    }
  }
  set wire [odb::dbSWire_create $dbnet ROUTED]
  foreach rail $rails {
    lassign $rail x0 y x1
    set y0 [expr {$y - $rail_half}]
    set y1 [expr {$y + $rail_half}]
    set shapes [expr {[dict exists $m8_shapes $y] ? [dict get $m8_shapes $y] : {}}]
    set drawn [list $x0 $x1]
    set grown 1
    while {$grown} {
      set grown 0
      foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sy0 < $y0 || $sy1 > $y1 || $sx1 < $x0 || $sx0 > $x1} { continue }
        if {$sx0 < $x0} { set x0 $sx0; set grown 1 }
        if {$sx1 > $x1} { set x1 $sx1; set grown 1 }
      }
    }
    if {[list $x0 $x1] ne $drawn} { incr lengthened }
    odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 STRIPE
    incr row_rails
  }
}
puts "pdn_straps: $row_rails M8 rails over the rows, $lengthened of them lengthened over the pads at their ends"

# Lay M8 rails over the macros' pins
# A rail of 0.3 um lies over every M4 supply pin, so the pin stacks join the
# pins of each macro on M8. A pin whose stack the grid generator dropped gets
# no rail, because an M8 shape without a via would be left floating.
set macro_half [expr {$microns * 15 / 100}]
set macro_rails 0
set bare_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  lassign [$inst getLocation] origin_x origin_y
  set orient [$inst getOrient]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ni {POWER GROUND}} { continue }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} { continue }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $orient {
          R0 { }
          MX { set y [expr {$height - $y}] }
          MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
          R180 {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            set y [expr {$height - $y}]
          }
          default { error "pdn_straps: macro [$inst getName] has orientation $orient" }
        }
        set rail [list [expr {$origin_x + $x0}] [expr {$origin_y + $y - $macro_half}] \
                       [expr {$origin_x + $x1}] [expr {$origin_y + $y + $macro_half}]]
        if {![touches_via [$net getName] $rail]} {
          incr bare_pins
          continue
        }
        odb::dbSBox_create $wire $m8 {*}$rail STRIPE
        incr macro_rails
      }
    }
  }
}
puts "pdn_straps: $macro_rails M8 rails over macro pins, $bare_pins pins without a stack"

# Widen the M9 straps
# Each strap becomes 2.0 um wide about its own centre line, where its stacks
# stand, and the stacks keep the width of the narrow strap on M3 to M7. The
# straps of the two nets are then 1.5 um apart. The deck allows M9 no wider
# than 2.0 um.
set strap_half [expr {$microns}]
set straps 0
foreach net {VDD VSS} {
  set dbnet [$block findNet $net]
  set narrow {}
  foreach swire [$dbnet getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend narrow [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
  }
  set wire [odb::dbSWire_create $dbnet ROUTED]
  foreach strap $narrow {
    lassign $strap center y0 y1
    odb::dbSBox_create $wire $m9 [expr {$center - $strap_half}] $y0 [expr {$center + $strap_half}] $y1 STRIPE
    incr straps
  }
}
puts "pdn_straps: $straps M9 straps widened to 2.0 um"
if {$straps == 0 || $row_rails == 0} {
  error "pdn_straps: the grid has no M9 strap or no M2 rail"
}
