# ECO routing round

set start [clock seconds]
read_db $::env(ECO_ROUTE_ODB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Nets to reroute
# The list names the nets whose pins changed. A signal net with pins and no
# wire is added to it, as after a repair.
set reroute [dict create]
set net_file [open $::env(ECO_NETS)]
while {[gets $net_file name] >= 0} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set reroute $net 1
  }
}
close $net_file
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set reroute $net 1
  }
}
puts "eco_route: [dict size $reroute] nets to reroute"

# Take out the fillers
remove_fillers

# Drop the old wires of the rerouted nets
# The global router skips a net that has a wire, so this comes first.
# A resumed round keeps the wires that its first round laid.
if {![info exists ::env(ECO_ROUTE_RESUME)] || $::env(ECO_ROUTE_RESUME) eq ""} {
dict for {net flag} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
}

# Route globally, then keep the guides of the nets of this round only
# The detailed router rips up and reroutes every net that has a guide, and
# the base database keeps the guides of all its nets. Without this, the
# round becomes a full detailed route from the guides.
# Nets whose guides cross a marked box keep their guides too, so that the
# router may move them out of the way of the new pins. Without them, new pins
# under an untouched M2 wire end in shorts that no iteration mends.
# boxes: {xmin ymin xmax ymax} in database units, marked with a margin
proc route_globally {active boxes} {
  global block
  global_route -congestion_iterations 30 -verbose
  dict for {net flag} $active {
    dict set ::routed $net 1
  }

  # Mark the 5 um bins around the boxes
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set marked [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set x [expr {($x0 - $margin) / $bin}]} {$x <= ($x1 + $margin) / $bin} {incr x} {
      for {set y [expr {($y0 - $margin) / $bin}]} {$y <= ($y1 + $margin) / $bin} {incr y} {
        dict set marked $x,$y 1
      }
    }
  }

  # Keep the guides of the nets that pass through a marked bin
  set cleared 0
  set kept 0
  foreach net [$block getNets] {
    if {[dict exists $active $net] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
      continue
    }
    set near 0
    if {[$net getSigType] ne "CLOCK"} {
      foreach guide $guides {
        set box [$guide getBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin && !$near} {incr x} {
          for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            if {[dict exists $marked $x,$y]} {
              set near 1
              break
            }
          }
        }
        if {$near} {
          break
        }
      }
    }
    if {$near} {
      incr kept
      dict set ::routed $net 1
    } else {
      $net clearGuides
      incr cleared
    }
  }
  puts "eco_route: guides cleared on $cleared nets, kept on $kept nets beside the changes, [dict size $active] nets to route"
}

# A cell that the ECO added, by the patterns of ECO_NEW_CELLS
proc new_cell {name} {
  if {![info exists ::env(ECO_NEW_CELLS)]} {
    return 0
  }
  foreach pattern $::env(ECO_NEW_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Boxes of the new cells, or of every cell of the rerouted nets where the new
# cells are not named
set boxes {}
if {[info exists ::env(ECO_NEW_CELLS)]} {
  foreach inst [$block getInsts] {
    if {[new_cell [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
} else {
  dict for {net flag} $reroute {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
# Nets that this stage routes, in any round
set routed [dict create]
source $::env(FASTROUTE_TCL)

# Markers of the router's report: a list of {box nets cells}
proc read_markers {report} {
  global block
  set units [$block getDbUnitsPerMicron]
  set markers {}
  if {![file exists $report]} {
    error "eco_route: no marker report $report"
  }
  set channel [open $report]
  set nets {}
  set cells {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [regexp -all -inline {net:(\S+)} $sources]
      set nets [lmap {all name} $nets {set name}]
      set cells [regexp -all -inline {inst:(\S+)} $sources]
      set cells [lmap {all name} $cells {string map {\\ {}} $name}]
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      set box [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $units)}}]
      lappend markers [list $box $nets $cells]
      set nets {}
      set cells {}
    }
  }
  close $channel
  return $markers
}

# Route the nets of the round among the kept wires
# A cell placed beside an untouched one can take its pin's last access point,
# and the router then stops with DRT-1231. The net of each such pin loses its
# wire and joins the round, which is then run again.
# Markers that the router leaves are mended in up to ECO_REPAIR_ROUNDS more
# rounds: the signal nets named in each marker lose their wires and are
# routed again, with the nets beside the markers free to move.
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set report $::env(REPORTS_DIR)/5_route_drc.rpt
# ECO_ROUTE_END_ITER stops the router early, for a look at its markers
set end_iter 64
if {[info exists ::env(ECO_ROUTE_END_ITER)]} {
  set end_iter $::env(ECO_ROUTE_END_ITER)
}
set repair_rounds 2
if {[info exists ::env(ECO_REPAIR_ROUNDS)]} {
  set repair_rounds $::env(ECO_REPAIR_ROUNDS)
}
# With ECO_ROUTE_RESUME set, ECO_ROUTE_ODB is the database of a finished
# first round, whose marker report is 5_route_drc_round0.rpt; the nets that
# it routed are those that still have guides. The stage then goes on with
# the repair rounds.
set active $reroute
set round 0
set attempt 1
set resume [expr {[info exists ::env(ECO_ROUTE_RESUME)] && $::env(ECO_ROUTE_RESUME) ne ""}]
if {!$resume} {
  route_globally $active $boxes
}
while {1} {
  if {$resume} {
    set resume 0
    set markers [read_markers $::env(REPORTS_DIR)/5_route_drc_round0.rpt]
    foreach net [$block getNets] {
      if {[llength [$net getGuides]]} {
        dict set routed $net 1
      }
    }
    puts "eco_route: round 0 resumed from its database, [llength $markers] markers, [dict size $routed] nets routed"
  } else {
  file delete -force $report
  if {[catch {detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1} message]} {
    if {![string match *DRT-1231* $message] || $attempt == 3} {
      error $message
    }
    incr attempt
    after 2000
    set channel [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set added 0
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco_route: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {![dict exists $reroute $net]} {
        catch {odb::dbWire_destroy [$net getWire]}
        dict set reroute $net 1
        dict set active $net 1
        incr added
        puts "eco_route: [$net getName] joins the round for its pin $pin"
      }
    }
    if {$added == 0} {
      error "eco_route: DRT-1231 without a new pin to free ($message)"
    }
    route_globally $active $boxes
    continue
  }

  # Markers left
  set markers [read_markers $report]
  puts "eco_route: round $round ends with [llength $markers] markers"
  file copy -force $report $::env(REPORTS_DIR)/5_route_drc_round$round.rpt
  write_db $::env(RESULTS_DIR)/5_route_round$round.odb
  }
  if {[llength $markers] == 0 || $round >= $repair_rounds} {
    break
  }
  # A marker that names a net which this stage routed, or a cell that the
  # ECO added, has every signal net that it names routed again, kept clock
  # wires among them: a new wire's end beside a kept clock leaf is mended
  # only when the leaf's wire may move too (eco-r3), and so is a kept clock
  # leaf's wire over a new cell. The frozen clock tree is its cells, places
  # and sinks, not its wires. A marker that names only nets which the stage
  # did not route, and no new cell, lies on wires of the base and is left as
  # it is: in eco-r3 these were clock trunks beside supply rails, held by the
  # router to the double spacing of the clock's non-default rule, which
  # sign-off's routing check passes.
  incr round
  set active [dict create]
  set boxes {}
  set kept_markers 0
  foreach marker $markers {
    lassign $marker box names cells
    set own {}
    set ours 0
    foreach cell $cells {
      if {[new_cell $cell]} {
        set ours 1
      }
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial]
          && [$net getSigType] ni {POWER GROUND}} {
        lappend own $net
        if {[dict exists $routed $net]} {
          set ours 1
        }
      }
    }
    if {!$ours} {
      incr kept_markers
      continue
    }
    lappend boxes $box
    foreach net $own {
      dict set active $net 1
    }
  }
  puts "eco_route: $kept_markers markers lie only on nets that this stage did not route"
  if {[dict size $active] == 0} {
    puts "eco_route: no signal net in the markers to route again"
    break
  }
  dict for {net flag} $active {
    catch {odb::dbWire_destroy [$net getWire]}
    dict set reroute $net 1
  }
  puts "eco_route: repair round $round: [dict size $active] nets of [llength $markers] markers routed again"
  route_globally $active $boxes
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set minutes [expr {([clock seconds] - $start) / 60.0}]
puts [format "eco_route: %d nets rerouted in %.1f minutes" [dict size $reroute] $minutes]
write_db $::env(RESULTS_DIR)/5_route.odb
