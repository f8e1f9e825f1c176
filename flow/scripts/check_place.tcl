# Placed design checks

set failures {}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set report_dir $::env(REPORT_DIR)

# Record a failed check
proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

# Load the design at the slow and fast corners
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*] {
      if {![string match *FAKE* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Constraints
# A constraint that matches nothing only warns, so the Makefile looks for
# those warnings in this session's log.
puts "check: reading constraints/$mode.sdc"
read_sdc constraints/$mode.sdc

# Unconstrained endpoints and other setup faults
if {$mode eq "func"} {
  puts "check: check_setup"
  sta::with_output_to_variable setup_output {check_setup -verbose}
  if {[string trim $setup_output] ne ""} {
    puts $setup_output
    fail "check_setup reports faults"
  }
}

# Legal placement
puts "check: check_placement"
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Legal macros
puts "check: macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

# Supplies
# The platform gives M8 and M9 no resistance, which stops the grid checker.
puts "check: supplies"
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
    fail "power grid $net: $message"
  }
}

# Timing from placement estimates, setup at the slow corner and hold at the fast one
if {$mode eq "func"} {
  estimate_parasitics -placement
  set report $report_dir/timing_func.rpt
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
  puts "check: timing in $report"
  report_worst_slack -max
  report_tns -max
}

if {[llength $failures] > 0} {
  puts "check_place: [llength $failures] failed"
  exit 1
}
puts "check_place: all passed"
