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
dict for {net flag} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route globally, then keep the guides of the rerouted nets only
# The detailed router rips up and reroutes every net that has a guide, and
# the base database keeps the guides of all its nets. Without this, the
# round becomes a full detailed route from the guides.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $reroute $net] && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
set guided 0
dict for {net flag} $reroute {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
puts "eco_route: guides cleared on $cleared nets, $guided of the rerouted nets have guides"

# Route the rerouted nets among the kept wires
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set minutes [expr {([clock seconds] - $start) / 60.0}]
puts [format "eco_route: %d nets rerouted in %.1f minutes" [dict size $reroute] $minutes]
write_db $::env(RESULTS_DIR)/5_route.odb
