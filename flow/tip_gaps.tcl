# The routed design for flow/scripts/tip_gaps.py
#
# Writes the DEF of TIP_ODB to TIP_DEF, each signal via to TIP_VIAS (net,
# via, box in database units), since the DEF's vias carry no net when read,
# and the flow's LEFs to TIP_LEFS. Runs in the flow's environment.

foreach name {TIP_ODB TIP_DEF TIP_VIAS TIP_LEFS TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)]} { error "tip_gaps: $name is not set" }
}
read_db $::env(TIP_ODB)
set block [ord::get_db_block]
write_def $::env(TIP_DEF)
set lefs [open $::env(TIP_LEFS) w]
puts $lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
close $lefs
set out [open $::env(TIP_VIAS) w]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} { continue }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      puts $out "[$net getName] [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr count
    }
  }
}
close $out
if {$count == 0} { error "tip_gaps: [$::env(TIP_ODB)] has no signal via" }
puts "tip_gaps: DEF and $count signal vias written"
