# Layout boxes for the picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# Write the die, then one box a line: kind, x0, y0, x1, y1 in database units
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
# PICTURE_MARK names instance patterns, such as an ECO's new cells, drawn as
# 2 um squares of their own kind so that they show at the picture's scale.
set marks {}
if {[info exists ::env(PICTURE_MARK)]} {
  set marks $::env(PICTURE_MARK)
}
set marked 0
set half [expr {[$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set mark 0
  foreach pattern $marks {
    if {[string match $pattern [$inst getName]]} {
      set mark 1
      break
    }
  }
  if {$mark} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out "eco [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
    incr marked
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]} {
    set kind physical
  } elseif {[string match {*clk*} [$inst getName]] || [string match {ICG*} [$master getName]]} {
    set kind clock
  } elseif {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
if {[llength $marks] && !$marked} {
  puts "boxes: no instance matches PICTURE_MARK"
  exit 1
}
puts "boxes: $::env(PICTURE_BOXES), $marked marked"
