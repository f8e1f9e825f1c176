# Floorplan and scan check

set failures 0

# Print a check and its outcome
proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $text"
  } else {
    puts "  MISS  $text"
    incr failures
  }
}

# Return the value of a setting in the flow configuration
proc setting {config name} {
  set file [open $config]
  set value ""
  foreach line [split [read $file] "\n"] {
    if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(.*)\$" $line -> found]} {
      set value [string trim $found]
    }
  }
  close $file
  return $value
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set config $::env(CONFIG)

puts "check_floorplan: settings from $config"
check {[setting $config MAX_ROUTING_LAYER] eq "M7"} \
  "MAX_ROUTING_LAYER is M7 (found [setting $config MAX_ROUTING_LAYER])"
set halo [lindex [setting $config MACRO_ROWS_HALO_X] 0]
check {$halo ne "" && $halo >= 2} "macro keep-out of at least 2 um (found $halo)"

puts "check_floorplan: outline"
set aspect [expr {$core_width / $core_height}]
check {abs($aspect - 1.4) < 0.014} [format "core aspect 1.4:1 within 1%% (%.3f, %.2f x %.2f um)" \
  $aspect $core_width $core_height]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
check {$utilization <= 65.0} [format "placed utilization at most 65%% (%.1f%%)" $utilization]

# The outline is frozen, so the core must be the one that the settings give
set frozen [setting [file join [file dirname $config] outline.mk] CORE_AREA]
set frozen_width [expr {[lindex $frozen 2] - [lindex $frozen 0]}]
set frozen_height [expr {[lindex $frozen 3] - [lindex $frozen 1]}]
check {[llength $frozen] == 4 && abs($core_width - $frozen_width) < 0.06 && abs($core_height - $frozen_height) < 0.3} \
  [format "core equals the frozen outline (%.2f x %.2f um against %s)" $core_width $core_height $frozen]

puts "check_floorplan: macros"
set lanes 0
foreach inst $macros {
  check {[$inst getOrient] eq "R0"} "[$inst getName] in orientation N ([$inst getOrient])"
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    incr lanes
  }
}
check {[llength $macros] == $lanes + 12} "$lanes regfiles and twelve stores ([llength $macros] macros)"
set strip [expr {[$core dx] / max($lanes, 1)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
    set strip_east [expr {[$core xMin] + ($lane + 1) * $strip}]
    check {$strip_east - [$box xMax] < 0.5 * $dbu && [$box xMin] > $strip_east - $strip} \
      "regfile of lane $lane at the east side of its strip"
  }
  if {[regexp {g_level\\?\[([0-9]+)\\?\]\.u_best} $name -> level]} {
    set entry [$block findInst [string map {u_best u_entry} $name]]
    set entry_box [$entry getBBox]
    check {[$entry_box xMin] == [$box xMin] && [$entry_box yMax] <= [$box yMin]} \
      "entry\[$level\] directly south of best\[$level\]"
  }
}

puts "check_floorplan: keep-outs"
set intruders 0
set margin [expr {round($halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      incr intruders
      if {$intruders <= 5} {
        puts "        [$inst getName] within the keep-out of [$macro getName]"
      }
    }
  }
}
check {$intruders == 0} "no cell within $halo um of a macro ($intruders found)"

puts "check_floorplan: pins"
set wrong 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  switch -glob -- $name {
    bin_* {set side west}
    res_* - cmt_* {set side east}
    s_axi_* - axi_clk {set side north}
    default {set side south}
  }
  set found ""
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} {set found west}
    if {[$box xMax] >= [$die xMax]} {set found east}
    if {[$box yMax] >= [$die yMax]} {set found north}
    if {[$box yMin] <= [$die yMin]} {set found south}
  }
  if {$found ne $side} {
    incr wrong
    puts "        $name on the [expr {$found eq "" ? "inside" : $found}] side, not $side"
  }
}
check {$wrong == 0} "every pin on its own edge ($signal_pins pins, $wrong misplaced)"

puts "check_floorplan: scan chains from $::env(CHAINS)"
set chains [dict create]
set file [open $::env(CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^([0-9]+) (\S+) [0-9]+ (.+)$} $line -> chain clock name]} {
    dict lappend chains $chain [list $clock $name]
  }
}
close $file
check {[dict size $chains] == 8} "eight chains ([dict size $chains])"

# Return the clock port behind an instance's clock pin
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          if {[[$iterm getInst] findITerm $pin] ne "NULL"} {
            set next [[[$iterm getInst] findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set listed 0
dict for {chain members} $chains {
  set clocks {}
  foreach member $members {
    lassign $member clock name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend clocks missing
      continue
    }
    lappend clocks [clock_port $inst]
    incr listed
  }
  set clocks [lsort -unique $clocks]
  check {[llength $clocks] == 1 && $clocks ne "missing"} \
    "chain $chain on one clock ($clocks, [llength $members] flops)"
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
check {$listed == $flops} "every scan flop in a chain ($listed of $flops)"

if {$failures > 0} {
  puts "check_floorplan: $failures missed"
  exit 1
}
puts "check_floorplan: all passed"
