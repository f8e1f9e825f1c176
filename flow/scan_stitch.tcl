# Scan chain stitching

set block [ord::get_db_block]
set chains 8

# Return the clock port behind a clock pin, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sort the scan flops by clock
set flops [dict create core_clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops [clock_root [$inst findITerm CLK]] [list $x $y $inst]
}
dict for {clock list} $flops {
  puts "scan: [llength $list] flops on $clock"
}
if {[dict size $flops] != 2} {
  error "scan flops on clocks other than core_clk and axi_clk: [dict keys $flops]"
}

# Order a set of flops into a U: north along the west half, south along the
# east half, so that each chain starts and ends near the south edge
proc order_u {flops} {
  set by_x [lsort -integer -index 0 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  return [concat $west $east]
}

# Split core_clk flops by x into seven chains, axi_clk flops form the eighth
set core_flops [lsort -integer -index 0 [dict get $flops core_clk]]
set core_chains [expr {$chains - 1}]
set count [llength $core_flops]
set order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend order [list core_clk [order_u [lrange $core_flops $first $last]]]
}
lappend order [list axi_clk [order_u [dict get $flops axi_clk]]]

# Never end a chain on the first stage of a reset synchronizer
set fixed {}
foreach entry $order {
  lassign $entry clock list
  set tail [lindex $list end 2]
  if {[string match {*_reset.stage1*} [$tail getName]]} {
    set list [lreplace $list end-1 end [lindex $list end] [lindex $list end-1]]
  }
  lappend fixed [list $clock $list]
}
set order $fixed

# Return the net on an output pin, creating one where the pin is free
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out and write its order
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock position instance"
set chain 0
foreach entry $order {
  lassign $entry clock list
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_bterm connect $previous
  }
  set position 0
  foreach flop $list {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN]]
    puts $report "$chain $clock $position [$inst getName]"
    incr position
  }

  # Drive scan_out from the last flop through a buffer
  # The flow buffers its ports before this step, but not one that is tied to
  # a constant, so scan_out gets its buffer here, placed on the last flop.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_bterm getNet]
  set last [lindex $list end 2]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_net_$chain]
  [$port_buffer findITerm A] connect $previous
  [$port_buffer findITerm Y] connect $port_net
  $out_bterm disconnect
  $out_bterm connect $port_net
  $port_buffer setLocation {*}[$last getLocation]
  $port_buffer setPlacementStatus PLACED

  # Remove the tie cell once nothing reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: chain $chain on $clock, [llength $list] flops"
  incr chain
}
close $report
