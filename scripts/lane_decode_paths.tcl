# Setup slack of the freeze ECO's wait decode at one corner: the worst path
# from each lane's state[1] flop and from each register-block flop through
# u_axi_regs.u_core.freeze_wait, on a final database and its SPEF.
# The SDC is in ps. A diagnostic for run records, not part of the flow or of
# any check.

set corner $::env(PATHS_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set wait [get_nets u_axi_regs.u_core.freeze_wait]
if {[llength $wait] != 1} {
  puts "FAIL lane_decode_paths: no net u_axi_regs.u_core.freeze_wait"
  exit 1
}
set found 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^g_lane\[\d+\]\.u_lane\.state\[1\]\$} $name]
      || [regexp {^u_axi_regs\.(address\[\d+\]|access_write|u_core\.state\[0\])\$} $name]} {
    set paths [find_timing_paths -path_delay max -from $cell -through $wait]
    if {[llength $paths]} {
      puts [format "lane_decode_paths: %-40s %7.1f ps" [regsub {\$.*} $name ""] \
        [get_property [lindex $paths 0] slack]]
      incr found
    }
  }
}
if {$found == 0} {
  puts "FAIL lane_decode_paths: no path through freeze_wait"
  exit 1
}
