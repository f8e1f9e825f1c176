# Crossing skew between axi_clk and core_clk

# Load the design at the slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
set odb $::env(CLOCK_SKEW_ODB)
puts "clock_skew: reading $odb"
read_db $odb
set block [ord::get_db_block]

# Extract a routed design, estimate a placed one
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[[$block findNet core_clk] getWire] ne "NULL"} {
  puts "clock_skew: extracting routed parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $odb].clock_skew.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  puts "clock_skew: estimating placed parasitics, clock wires on M5"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Compare the mean arrivals
source flow/scripts/crossing_skew.tcl
set registers [crossing_registers]
foreach clock {core_clk axi_clk} {
  dict set arrivals $clock [clock_arrivals [dict get $registers $clock]]
  dict with arrivals $clock {
    puts [format "clock_skew: %-8s %4d crossing registers, arrival mean %6.1f ps, from %6.1f to %6.1f ps" \
      $clock $count $mean $earliest $latest]
  }
}
set skew [expr {[dict get $arrivals axi_clk mean] - [dict get $arrivals core_clk mean]}]
set limit 30.0
puts [format "clock_skew: axi_clk against core_clk %+.1f ps at SS, limit %.0f ps" $skew $limit]
if {abs($skew) > $limit} {
  puts "FAIL: the crossing skew exceeds $limit ps"
  exit 1
}
puts "PASS: crossing skew within $limit ps"
