# Supply grid shapes of a database, for scripts/edge_rules.py
#
# Writes every special wire's shape and every layer of its vias, one a line
# (layer, then the box in database units), after a line with the database
# units a micron. GRID_ODB names the database, GRID_SHAPES the list, and
# GRID_LAYERS, if set, the layers to write (all when unset).

foreach name {GRID_ODB GRID_SHAPES} {
  if {![info exists ::env($name)]} { error "grid_shapes: $name is not set" }
}
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set out [open $::env(GRID_SHAPES) w]
puts $out "units [[ord::get_db_tech] getDbUnitsPerMicron]"
set layers [expr {[info exists ::env(GRID_LAYERS)] ? $::env(GRID_LAYERS) : {}}]
proc wanted {layer} {
  upvar #0 layers layers
  return [expr {$layers eq {} || [$layer getName] in $layers}]
}
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
        lassign [$box getViaXY] x y
        foreach layer_box [$via getBoxes] {
          if {![wanted [$layer_box getTechLayer]]} { continue }
          puts $out "[[$layer_box getTechLayer] getName] [expr {$x + [$layer_box xMin]}] [expr {$y + [$layer_box yMin]}]\
                     [expr {$x + [$layer_box xMax]}] [expr {$y + [$layer_box yMax]}]"
          incr count
        }
      } elseif {[wanted [$box getTechLayer]]} {
        puts $out "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr count
      }
    }
  }
}
close $out
if {$count == 0} { error "grid_shapes: $::env(GRID_ODB) has no supply shape" }
puts "grid_shapes: $count shapes of the supply grid in $::env(GRID_SHAPES)"
