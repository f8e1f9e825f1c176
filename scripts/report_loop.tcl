# Update loop slack after placement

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
read_db $::env(PLACED_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Report the worst loop path of each lane: from the forward select and the
# forward register back to the forward register
set worst 1e9
for {set lane 0} {1} {incr lane} {
  set sources [get_cells -quiet "g_lane\[$lane\].u_lane.fwd_sel* g_lane\[$lane\].u_lane.forward_state*"]
  set sinks [get_cells -quiet "g_lane\[$lane\].u_lane.forward_state*"]
  if {[llength $sources] == 0} {
    break
  }
  if {[llength $sinks] == 0} {
    puts "loop: lane $lane has no forward register"
    exit 1
  }
  set path [lindex [find_timing_paths -from $sources -to $sinks -path_delay max] 0]
  if {$path eq ""} {
    puts "loop: lane $lane has no path through its loop"
    exit 1
  }
  set slack [get_property $path slack]
  puts [format "loop: lane %d slack %7.1f ps" $lane $slack]
  set worst [expr {min($worst, $slack)}]
}
if {$lane == 0} {
  puts "loop: no lane found"
  exit 1
}
puts [format "loop: worst slack %.1f ps over %d lanes, against the 50 ps kept for the freeze qualifier" $worst $lane]
report_checks -from [get_cells "g_lane\[0\].u_lane.fwd_sel* g_lane\[0\].u_lane.forward_state*"] \
  -to [get_cells "g_lane\[0\].u_lane.forward_state*"] -path_delay max -fields {fanout cap slew}
if {$worst < 50} {
  puts "loop: FAIL"
  exit 1
}
puts "loop: PASS"
