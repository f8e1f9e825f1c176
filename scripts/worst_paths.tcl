# Ten worst paths of one mode and corner

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)

# Load the design with this corner alone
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
set spef $::env(VIEWS_DIR)/porphyry_$corner.spef
if {![file readable $spef]} {
  puts "FAIL worst_paths: cannot read $spef"
  exit 1
}
read_spef $spef

# Read the mode's constraints
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
  read_sdc constraints/shift_resets.sdc
}

# Find where each path's delay goes
# The largest step of the data path names the stage: a cell's delay when the
# step ends on an output pin, a wire's when it ends on an input pin.
proc largest_step {path} {
  set previous ""
  set best 0.0
  set stage "none"
  set wires 0.0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "input"} {
        set wires [expr {$wires + $step}]
        set what "wire to $name"
      } else {
        set what "[get_property [get_cells -of_objects $pin] ref_name] $name"
      }
      if {$step > $best} {
        set best $step
        set stage $what
      }
    }
    set previous $arrival
  }
  return [list $best $stage $wires]
}

set total 0
foreach kind {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  puts "worst_paths: $mode $corner $check, [llength $paths] paths"
  puts [format "  %8s  %-44s %-44s %s" "slack ps" startpoint endpoint "largest step, wires in total"]
  set rows 0
  foreach path $paths {
    if {$rows == 10} {
      break
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lassign [largest_step $path] step stage wires
    puts [format "  %8.1f  %-44s %-44s %.1f ps in %s, wires %.1f ps" $slack $start $end $step $stage $wires]
    incr rows
  }
  if {$rows == 0} {
    puts "FAIL worst_paths: no $check path in $mode at $corner"
    exit 1
  }
  incr total $rows
}
puts "PASS worst_paths: $mode $corner, $total paths reported"
