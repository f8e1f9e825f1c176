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

# Report the worst path through each lane's forward select
set worst 1e9
foreach net [get_nets -hierarchical *fwd_sel*] {
  set path [lindex [find_timing_paths -through $net -path_delay max] 0]
  if {$path eq ""} {
    puts "loop: no path through [get_full_name $net]"
    exit 1
  }
  set slack [get_property $path slack]
  puts [format "loop: %-40s slack %7.1f ps" [get_full_name $net] $slack]
  set worst [expr {min($worst, $slack)}]
}
if {$worst == 1e9} {
  puts "loop: no fwd_sel net found"
  exit 1
}
puts [format "loop: worst slack %.1f ps (at least 50 ps must be left for the freeze qualifier)" $worst]
report_checks -through [lindex [get_nets -hierarchical *fwd_sel*] 0] -path_delay max -fields {slew cap fanout}
