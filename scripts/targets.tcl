# Layout targets

set failures 0

# Print one row of the target table
proc row {name value target pass} {
  global failures
  if {$pass} {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "  %-34s %-14s %-20s %s" $name $value $target $verdict]
}

set odb $::env(FINAL_ODB)
if {![file readable $odb]} {
  puts "FAIL targets: cannot read $odb"
  exit 1
}
puts "targets: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap every LVT cell that has an SLVT twin when asked, so that the self-test sees a miss
if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] && ![string match TAPCELL* $name]} {
      set master [$db findMaster $twin]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  puts "targets: self-test, $swapped cells swapped to SLVT"
}

# Sort every instance into one class
set classes {logic flops buffers clock taps macros fill decap}
foreach class $classes {
  set count($class) 0
}
set cell_area 0.0
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set output_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {[$master isBlock]} {
    set class macros
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    set class fill
  } elseif {[string match DECAP* $name]} {
    set class decap
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set class taps
  } elseif {[string match ICG* $name]} {
    set class clock
  } elseif {[regexp {^(BUF|INV|HB[0-9])} $name]} {
    set class buffers
    if {[regexp {^(clkbuf|clkload|cts)} [$inst getName]]
        || ($output_net ne "NULL" && [$output_net getSigType] eq "CLOCK")} {
      set class clock
    }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
    set class flops
  } elseif {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name]} {
    set class logic
  } else {
    puts "FAIL targets: no class for master $name of [$inst getName]"
    exit 1
  }
  incr count($class)

  # Area of cells and macros, share of SLVT among standard cells
  if {$class ni {fill decap}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$class ni {fill decap taps macros}} {
    incr standard_cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt_cells
    }
  }
}

# Utilization over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "targets: %.0f um2 of cells and macros in a core of %.0f um2" $cell_area $core_area]

# Instances without fill and decap
set instances 0
puts "targets: instance breakdown"
foreach class {logic flops buffers clock taps macros} label {
  "logic" "flops" "buffers and inverters" "clock tree and gates" "taps" "macros"
} {
  puts [format "  %-24s %7d" $label $count($class)]
  incr instances $count($class)
}
puts [format "  %-24s %7d" "total" $instances]
puts [format "  %-24s %7d" "fill and decap, not counted" [expr {$count(fill) + $count(decap)}]]

if {$standard_cells == 0} {
  puts "FAIL targets: no standard cells in $odb"
  exit 1
}
set slvt_share [expr {100.0 * $slvt_cells / $standard_cells}]

# Table of targets
puts ""
puts [format "  %-34s %-14s %-20s %s" target measured limit result]
row "utilization, cells and macros" [format "%.1f%%" $utilization] "56% to 65%" \
  [expr {$utilization >= 56.0 && $utilization <= 65.0}]
row "SLVT share of standard cells" [format "%.1f%% (%d)" $slvt_share $slvt_cells] "at most 32%" \
  [expr {$slvt_share <= 32.0}]
row "instances" $instances "50,000 within 10%" \
  [expr {$instances >= 45000 && $instances <= 55000}]
puts ""

set summary [format "utilization %.1f%%, SLVT %.1f%%, %d instances" $utilization $slvt_share $instances]
if {$failures > 0} {
  puts "FAIL targets: $failures of 3 missed ($summary)"
  exit 1
}
puts "PASS targets: $summary"
