# Clock tree completion and port budgets

source [file join [file dirname $::env(POST_CTS_TCL)] scripts crossing_skew.tcl]
set block [ord::get_db_block]

# Hang each macro clock gate on the nearest core_clk leaf
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_clk* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "post_cts: the core_clk tree has no leaf buffer"
}
set gate_leaves {}
foreach gate $::macro_clock_gates {
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$gate findITerm CLK] connect [[$best findITerm Y] getNet]
  lappend gate_leaves $best
}
puts "post_cts: [llength $::macro_clock_gates] macro clock gates on the register tree"

# Read the constraints again now that the tree is built, so that at_mean_arrival
# counts each port budget from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PORPHYRY_SDC)
estimate_parasitics -placement

# Mean clock arrival at the core_clk flops
set total 0.0
set flops 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![string match {SDF*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr flops
}
set flop_arrival [expr {$total / $flops}]

# Move each gate up the tree to meet the flops
# A gate on a leaf clocks its macro after the flops by the gate's own delay,
# so it is moved to the tree level whose arrival plus that delay comes
# closest to the flops' mean.
foreach gate $::macro_clock_gates leaf $gate_leaves {
  set gate_pin [get_pins [$gate getName]/CLK]
  set macro_pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set gate_delay [expr {[get_property $macro_pin arrival_max_rise] - [get_property $gate_pin arrival_max_rise]}]
  set best_net [[$leaf findITerm Y] getNet]
  set best_error 1e9
  set driver $leaf
  while {$driver ne "NULL" && [string match clkbuf_* [$driver getName]]} {
    set output [get_pins [$driver getName]/Y]
    set error [expr {abs([get_property $output arrival_max_rise] + $gate_delay - $flop_arrival)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net [[$driver findITerm Y] getNet]
    }
    set input_net [[$driver findITerm A] getNet]
    set driver "NULL"
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $best_net
}
estimate_parasitics -placement
set total 0.0
foreach gate $::macro_clock_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
  }
}
puts [format "post_cts: core_clk flops %.1f ps, macro clock pins %.1f ps" \
  $flop_arrival [expr {$total / [llength $::macro_clock_gates]}]]

# Match axi_clk to core_clk at the crossing registers
# The axi_clk tree is short, so without help it clocks its crossing
# registers about 170 ps before the core side. Buffers of the tree's own type
# are chained at its root until the mean arrivals are within half a buffer.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set axi_port [$block findBTerm axi_clk]
set pin_box [[lindex [$axi_port getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set chain_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set chain_y [expr {[$core_box yMax] - 4000}]
set chain {}
set count 0
set step 10.0
set registers [crossing_registers]
while 1 {
  set core_mean [dict get [clock_arrivals [dict get $registers core_clk]] mean]
  set axi_mean [dict get [clock_arrivals [dict get $registers axi_clk]] mean]
  set skew [expr {$core_mean - $axi_mean}]
  puts [format "post_cts: axi_clk %d buffers, crossing skew %.1f ps" $count $skew]
  if {$count > 0} {
    set step [expr {$last_skew - $skew}]
  }
  if {$skew <= $step / 2} {
    break
  }
  if {$count == 40} {
    error "post_cts: 40 buffers leave axi_clk [format %.1f $skew] ps ahead of core_clk"
  }
  set last_skew $skew

  # Insert one buffer between the port and the tree
  set root_net [$axi_port getNet]
  set buffer [odb::dbInst_create $block $buffer_master axi_clk_delay_$count]
  set net [odb::dbNet_create $block axi_clk_delay_net_$count]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $chain_x $chain_y
  $buffer setPlacementStatus PLACED
  lappend chain $buffer
  incr count
  estimate_parasitics -placement
}
global_connect
foreach buffer $chain {
  $buffer setDoNotTouch 1
}

# Port budgets follow the new axi_clk latency
read_sdc $::env(PORPHYRY_SDC)
estimate_parasitics -placement

# Repair against those budgets
repair_timing_helper
detailed_placement
check_placement -verbose
