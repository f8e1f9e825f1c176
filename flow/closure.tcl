# Repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set start [clock seconds]
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(PORPHYRY_SDC)
set_propagated_clock [all_clocks]

# Read the extracted wires for every corner
# One set of RC rules serves both corners, and each corner reads the SPEF
# itself, or the fast corner keeps estimated parasitics.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CLOSURE_SPEF)
}

proc report_state {when} {
  puts "closure: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators
}
report_state "before repair"

# Record each net's pins and each cell's place and master
# A swap to another threshold voltage keeps every pin where it was, so the
# pins' boxes are compared, not the masters.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[$box xMin]/[$box yMin]/[$box xMax]/[$box yMax]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Start an incremental global route
# The resizer reports each changed cell to the global router, which must be
# running, or the first swap stops the session (signal 11).
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Swap threshold voltages in place first
# A threshold voltage swap keeps every pin where it was, so the routing stays
# as it is. The move sequence holds the repair to that move: with the
# footprint match alone it also sizes cells up, whose pins move, and each such
# net then goes through a routing round. The setup margin covers the gap
# between this extraction and sign-off's.
repair_timing -setup -setup_margin 15 -sequence vt_swap -match_cell_footprint -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -verbose

# Swap the driver of each net over the slew limit to its SLVT twin
proc slew_violators {} {
  set file $::env(RESULTS_DIR)/5_4_closure_slew.rpt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}
set swapped 0
foreach name [slew_violators] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
      replace_cell [get_cells -of_objects $driver] $twin
      puts "closure: $master [$inst getName] swapped to $twin for the slew at $name"
      incr swapped
    }
  }
}
report_state "after the swaps"

# Repair what the swaps leave with new and resized cells
# Fillers come out so that the cells find sites, and the unchanged cells are
# locked for the legalizer. Their nets then go through the routing round.
set setup_left [expr {[sta::worst_slack_cmd max] < 0}]
set hold_left [expr {[sta::worst_slack_cmd min] < 0}]
set slew_left [sta::max_slew_violation_count]
if {$setup_left || $hold_left || $slew_left} {
  remove_fillers
  repair_design -slew_margin 10 -verbose
  repair_timing -setup -setup_margin 15 -verbose
  repair_timing -hold -hold_margin 10 -verbose
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  report_state "after repair"
}

# List the nets whose pins changed or moved
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set nets_file [open $::env(CLOSURE_NETS) w]
set rerouted 0

# Route again every net that the detailed router left with a marker
set markers 0
if {[file readable $::env(ROUTE_DRC)]} {
  set channel [open $::env(ROUTE_DRC)]
  foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set before [$net getName] {}
      incr markers
    }
  }
  close $channel
}
puts "closure: $markers nets with a routing marker"

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    puts $nets_file $name
    incr rerouted
  }
}
close $nets_file

# List the swaps of cells that kept their place
# The incremental global router takes the wires off every net of a swapped
# cell. Where no net needs routing, the swaps are made again on the routed
# database, in a session without the router, and its wires stay.
set swaps_file [open $::env(CLOSURE_SWAPS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      puts $swaps_file "$name [[$inst getMaster] getName]"
    }
  }
}
close $swaps_file

set minutes [expr {([clock seconds] - $start) / 60.0}]
puts [format "closure: %d cells added, %d resized, %d moved, %d nets to reroute, %.1f minutes" \
  $added $resized $moved $rerouted $minutes]
write_db $::env(RESULTS_DIR)/5_4_closure.odb
