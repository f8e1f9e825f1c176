# Clock arrival at the crossing registers

# Return the registers of each clock that launch or capture a path between
# axi_clk and core_clk
proc crossing_registers {} {
  set registers [dict create axi_clk {} core_clk {}]
  foreach {from to} {axi_clk core_clk core_clk axi_clk} {
    set launching [dict create]
    foreach cell [all_registers -clock $from -cells] {
      dict set launching [get_full_name $cell] 1
    }
    set ends {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                    -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[get_ports -quiet [get_full_name $end]] eq ""} {
        dict lappend registers $to [get_full_name [get_cells -of_objects $end]]
        lappend ends $end
      }
    }
    foreach start [get_fanin -to $ends -startpoints_only -only_cells -flat] {
      set cell [get_full_name $start]
      if {[dict exists $launching $cell]} {
        dict lappend registers $from $cell
      }
    }
  }
  foreach clock {axi_clk core_clk} {
    dict set registers $clock [lsort -unique [dict get $registers $clock]]
    if {[llength [dict get $registers $clock]] == 0} {
      error "crossing_registers: no $clock register on a path between the clocks"
    }
  }
  return $registers
}

# Return the count, mean, earliest and latest late clock arrival in ps at
# the clock pins of the given registers
proc clock_arrivals {cells} {
  set total 0.0
  set earliest 1e9
  set latest -1e9
  foreach cell $cells {
    set arrival [get_property [get_pins $cell/CLK] arrival_max_rise]
    set total [expr {$total + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [dict create count [llength $cells] mean [expr {$total / [llength $cells]}] \
    earliest $earliest latest $latest]
}
