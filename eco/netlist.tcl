# Freeze ECO netlist change

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]

# Read the cell functions
# The database holds no Liberty, so each output's function is read from the
# files and turned into a Tcl expression over bit patterns.
set functions [dict create]
foreach file $::env(FUNCTION_LIBS) {
  set chan [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $chan
  }
  set cell ""
  while {[gets $chan line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      continue
    }
    if {$cell ne "" && [regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
      set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$v(\1)}]
      dict set functions $cell $pin [string map {! ~ * & + |} $expression]
    }
  }
  close $chan
}
puts "eco: [dict size $functions] cell functions read"

# Evaluate every cell whose inputs are all known
proc evaluate {known mask} {
  global functions
  set queue [dict keys $known]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $functions $master]} {
        continue
      }
      array unset v
      set ready 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        set source [$input getNet]
        if {$source eq "NULL" || ![dict exists $known $source]} {
          set ready 0
          break
        }
        set v([[$input getMTerm] getName]) [dict get $known $source]
      }
      if {!$ready} {
        continue
      }
      dict for {pin expression} [dict get $functions $master] {
        if {[string match I* $pin]} {
          continue
        }
        set output [[$inst findITerm $pin] getNet]
        if {$output ne "NULL" && ![dict exists $known $output]} {
          dict set known $output [expr "($expression) & $mask"]
          lappend queue $output
        }
      }
    }
  }
  return $known
}

# Registers by RTL name
# Flop names carry Yosys's cell type after a $, and odb escapes brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] -> rtl]} {
    dict set registers $rtl $inst
  }
}
puts "eco: [dict size $registers] registers in the base"

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: register $name is not in the base"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc qn {name} {
  return [pin_net [register $name] QN]
}

proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the base"
  }
  return $net
}

# New cells
set added {}
set cell_count 0

proc place_near {inst reference} {
  set location [$reference getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

proc gate {master output inputs reference} {
  global added cell_count block db
  set cell [$db findMaster ${master}_ASAP7_75t_L]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  incr cell_count
  set inst [odb::dbInst_create $block $cell "eco_$cell_count"]
  set net [$block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $output]
  }
  foreach {pin source} $inputs {
    [$inst findITerm $pin] connect $source
  }
  [$inst findITerm Y] connect $net
  place_near $inst $reference
  lappend added $inst
  return $net
}

proc unique {prefix} {
  global cell_count
  return "${prefix}_[expr {$cell_count + 1}]"
}

# A net that carries a register's true value, from an inverter on its QN if
# the base has one
proc true_net {name reference} {
  set inverted [qn $name]
  set known [evaluate [dict create $inverted 1] 3]
  dict for {net pattern} $known {
    if {$pattern == 2} {
      return $net
    }
  }
  return [gate INVx1 [unique eco_true] [list A $inverted] $reference]
}

# Move the loads of a net to another, all or those that a filter names
proc move_loads {from to {keep {}}} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

# New scan flops, in the chain after a nearby flop
set chains [dict create]
set chain_file [open $::env(CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  # split by hand, since a Tcl list would eat the backslashes
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)$} $line -> chain clock position name]} {
    continue
  }
  dict lappend chains $chain [list $clock $name]
}
close $chain_file

set flops_added {}

# The nearest flop on the same clock leaf whose QN feeds the next SI
proc chain_neighbor {reference} {
  set clock [pin_net $reference CLK]
  lassign [$reference getLocation] x y
  set best ""
  foreach iterm [$clock getITerms] {
    set flop [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$flop findITerm SI] eq "NULL"} {
      continue
    }
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL" || ![llength [lsearch -all [lmap load [$output getITerms] {[$load getMTerm] getName}] SI]]} {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no chained flop on the clock leaf of [$reference getName]"
  }
  return $best
}

# A flop that drives a net across the die is given a stronger output.
proc scan_flop {name data near {strength x1}} {
  global block db chains added flops_added
  set reference [chain_neighbor $near]
  set master [$db findMaster SDFH${strength}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "eco: no cell SDFH$strength"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [pin_net $reference $pin]
  }
  [$inst findITerm D] connect $data
  set output [odb::dbNet_create $block "[escaped [regsub {\$.*} $name ""]]_n"]
  [$inst findITerm QN] connect $output

  # Splice it in after the reference, whose QN feeds the next SI
  set reference_out [pin_net $reference QN]
  set next ""
  foreach iterm [$reference_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  [$inst findITerm SI] connect $reference_out
  if {$next ne ""} {
    $next disconnect
    $next connect $output
  } else {
    # the reference ends its chain, and the scan_out port follows the new flop
    foreach iterm [$reference_out getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]
          && [llength [[pin_net $load Y] getBTerms]]} {
        $iterm disconnect
        $iterm connect $output
        set next $iterm
      }
    }
    if {$next eq ""} {
      error "eco: cannot follow the scan chain after [$reference getName]"
    }
  }
  set reference_name [$reference getName]
  dict for {chain stages} $chains {
    set index [lsearch -index 1 -exact $stages $reference_name]
    if {$index >= 0} {
      set clock [lindex $stages $index 0]
      dict set chains $chain [linsert $stages [expr {$index + 1}] [list $clock [$inst getName]]]
      break
    }
  }
  if {$index < 0} {
    error "eco: $reference_name is in no scan chain"
  }
  place_near $inst $reference
  lappend added $inst
  lappend flops_added $inst
  return $inst
}

# Record each signal net's pins, to find the nets to reroute
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Kept nets may not be edited while marked
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}

# Register block
# The FREEZE register lies beside the core-side request logic.
set core_reference [register u_axi_regs.u_core.seen]
set reset [true_net u_core_reset.reset $core_reference]
set reset_n [qn u_core_reset.reset]

# Decode address 0x008
set address_qn {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address_qn [qn "u_axi_regs.address\[$bit\]"]
}
# The decode lies on the core side's register range and request paths,
# which the base left 28 ps of setup slack: its first gates take the x2
# strength, which an x1 chain needs to keep positive slack at SS (eco-r4).
set low_zero [gate AND5x2 eco_address_low_zero [list A [lindex $address_qn 0] B [lindex $address_qn 1] \
  C [lindex $address_qn 2] D [lindex $address_qn 4] E [lindex $address_qn 5]] $core_reference]
set high_zero [gate AND4x1 eco_address_high_zero [list A [lindex $address_qn 6] B [lindex $address_qn 7] \
  C [lindex $address_qn 8] D [lindex $address_qn 9]] $core_reference]
set address_3 [true_net "u_axi_regs.address\[3\]" $core_reference]
set freeze_word [gate AND3x2 eco_freeze_word [list A $low_zero B $high_zero C $address_3] $core_reference]
puts "eco: address decode done"

# Lanes streaming or draining, the lane states with bit 1 set
set lanes [lsort -integer [lmap net [$block getNets] {
  if {![regexp {^g_lane\\\[([0-9]+)\\\]\.u_lane\.fwd_sel$} [$net getName] -> lane]} continue
  set lane
}]]
puts "eco: [llength $lanes] lanes"

# The decode reads the state flops' QN, which lie together beside the
# spine, and loads none of the base's inverters on their true value: in
# eco-r5 one of them, loaded by the wire to the register block, took 108 ps
# of the worst path (+0.3 ps at SS), and an OR4 after it 86 ps. Each group
# of four lanes is an AND of QN beside its flops, and a NAND2x2 of the
# groups, beside them too, drives the wire to the register block. With
# placement parasitics the lanes' paths gained 77 ps (qn-decode).
proc nearest_to_centroid {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $insts]}]
  set cy [expr {$sy / [llength $insts]}]
  set best ""
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set state_flops [lmap lane $lanes {register "g_lane\[$lane\].u_lane.state\[1\]"}]
set idle_groups {}
for {set first 0} {$first < [llength $state_flops]} {incr first 4} {
  set group [lrange $state_flops $first [expr {$first + 3}]]
  set inputs {}
  foreach flop $group pin {A B C D} {
    if {$flop ne ""} {
      lappend inputs $pin [pin_net $flop QN]
    }
  }
  set master [dict get {1 BUFx2 2 AND2x2 3 AND3x1 4 AND4x1} [llength $group]]
  if {$master eq "BUFx2"} {
    set inputs [list A [lindex $inputs 1]]
  }
  lappend idle_groups [gate $master [unique eco_lanes_idle] $inputs [nearest_to_centroid $group]]
}
set inputs {}
foreach net $idle_groups pin {A B C D} {
  if {$net ne ""} {
    lappend inputs $pin $net
  }
}
if {[llength $idle_groups] > 4} {
  error "eco: more than 16 lanes"
}
set master [dict get {1 INVx2 2 NAND2x2 3 NAND3x2 4 NAND4xp75} [llength $idle_groups]]
set lanes_active [gate $master [unique eco_lanes_active] $inputs [nearest_to_centroid $state_flops]]

# Hold the request while a FREEZE write waits
# Every reader of request on the core side gets request_open instead. The
# readers are told apart by the registers that they reach.
set write [true_net u_axi_regs.access_write $core_reference]
set idle [true_net "u_axi_regs.u_core.state\[0\]" $core_reference]
set freeze_write_word [gate AND3x2 eco_freeze_write_word [list A $freeze_word B $write C $idle] $core_reference]
set freeze_wait [gate AND2x2 u_axi_regs.u_core.freeze_wait [list A $freeze_write_word B $lanes_active] $core_reference]
set request_qn [qn u_axi_regs.request]
set request_open_n [gate OR2x2 u_axi_regs.u_core.request_open_n [list A $request_qn B $freeze_wait] $core_reference]

proc reached_registers {iterm} {
  set seen [dict create]
  set found [dict create]
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set inst [$pin getInst]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] eq "BLOCK"} {
      if {[[$pin getMTerm] getName] ni {SI SE}} {
        dict set found [$inst getName] 1
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend queue $load
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Split a request net, descending through buffers and inverters that serve
# both clocks
set request_open [gate INVx3 u_axi_regs.u_core.request_open [list A $request_open_n] $core_reference]
set request_gates [lrange $added end-1 end]
set core_readers 0
set axi_readers 0

proc split_request {net inverted} {
  global request_open request_open_n request_gates core_readers axi_readers
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"
        || $inst in $request_gates} {
      continue
    }
    set core 0
    set axi 0
    foreach name [reached_registers $iterm] {
      set plain [string map {\\ ""} $name]
      if {[string match u_axi_regs.* $plain] && ![string match u_axi_regs.u_core.* $plain]} {
        incr axi
      } else {
        incr core
      }
    }
    set master [[$inst getMaster] getName]
    if {$core && $axi} {
      if {[string match INV* $master]} {
        split_request [pin_net $inst Y] [expr {!$inverted}]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        split_request [pin_net $inst Y] $inverted
      } else {
        error "eco: [$inst getName] reads request for both clocks"
      }
    } elseif {$core} {
      $iterm disconnect
      $iterm connect [expr {$inverted ? $request_open_n : $request_open}]
      incr core_readers
    } else {
      incr axi_readers
    }
  }
}

split_request $request_qn 1
puts "eco: request split, $core_readers core readers moved, $axi_readers axi readers kept"
if {$core_readers == 0} {
  error "eco: no core-side reader of request found"
}

# FREEZE register
# The flops have no reset pin, so the reset and the load enable are folded
# into one OAI22 in front of each.
set freeze_take [gate AND3x1 eco_freeze_take [list A $request_open B [qn u_axi_regs.u_core.seen] C $freeze_write_word] $core_reference]
set freeze_bits {}
foreach bit {0 1 2 3 8} name {freeze_group[0] freeze_group[1] freeze_group[2] freeze_group[3] freeze_enable} {
  set strobe [expr {$bit / 8}]
  if {![info exists load_n($strobe)]} {
    set strobe_net [true_net "u_axi_regs.write_strobe\[$strobe\]" $core_reference]
    set load_n($strobe) [gate NAND3x1 [unique eco_freeze_load_n] [list A $freeze_take B $strobe_net C $reset_n] $core_reference]
    set hold_n($strobe) [gate AO21x1 [unique eco_freeze_hold_n] [list A1 $freeze_take A2 $strobe_net B $reset] $core_reference]
  }
  set data_net [odb::dbNet_create $block [unique eco_freeze_next]]
  # Each FREEZE flop is x4: at x1, its net to the compares of all eight
  # lanes left 0.65 ns of slew and 51 fF against 0.32 ns and 46 fF.
  set flop [scan_flop "u_axi_regs.u_core.$name\$_SDFFE_PP0P_" $data_net $core_reference x4]
  set next [gate OAI22x1 [$data_net getName] [list A1 $load_n($strobe) A2 [qn "u_axi_regs.write_data\[$bit\]"] \
    B1 $hold_n($strobe) B2 [pin_net $flop QN]] $core_reference]
  lappend freeze_bits $bit [pin_net $flop QN]
}
set freeze_group_qn [lrange [dict values $freeze_bits] 0 3]

# The group bits reach the lanes' compares, along the south edge, through a
# buffer among the lanes: from the flop by the register block alone, the
# far compare's input had 0.326 ns of slew at SS against 0.32.
set lane_loops [lmap lane $lanes {register "g_lane\[$lane\].u_lane.fwd_sel"}]
set lane_centre [nearest_to_centroid $lane_loops]
set freeze_group_lanes {}
foreach qn $freeze_group_qn {
  lappend freeze_group_lanes [gate BUFx4 [unique eco_freeze_group_lanes] [list A $qn] $lane_centre]
}
set freeze_enable [gate INVx4 u_axi_regs.u_core.freeze_enable [list A [dict get $freeze_bits 8]] $core_reference]
puts "eco: FREEZE register added"

# Read FREEZE
# The base reads 0 at this address, so its value is ORed into the answer.
# The read also needs state[1] (INIT_WRITE) low. Synthesis recodes the
# bridge one-hot and lets INIT_WRITE win over IDLE in the answer's mux, and
# equivalence compares states that are not one-hot too.
set read_word [gate AND4x1 eco_freeze_read_word [list A $freeze_word B [qn u_axi_regs.access_write] C $idle \
  D [qn "u_axi_regs.u_core.state\[1\]"]] $core_reference]
set read_take [gate AND4x1 eco_freeze_read_take [list A $read_word B $request_open C [qn u_axi_regs.u_core.seen] D $reset_n] $core_reference]
foreach {bit value_qn} $freeze_bits {
  if {$bit == 8} {
    set value $freeze_enable
  } else {
    set value [gate INVx1 [escaped "u_axi_regs.u_core.freeze_group\[$bit\]"] [list A $value_qn] $core_reference]
  }
  set answer [register "u_axi_regs.u_core.acknowledge_data\[$bit\]"]
  set old [pin_net $answer D]
  [$answer findITerm D] disconnect
  set new [gate AO21x1 [unique eco_answer] [list A1 $read_take A2 $value B $old] $core_reference]
  [$answer findITerm D] connect $new
}
puts "eco: FREEZE read added"

# Widen the core register range to 0x008
set word_patterns [dict create]
for {set bit 0} {$bit < 10} {incr bit} {
  set pattern 0
  for {set word 0} {$word < 1024} {incr word} {
    if {!(($word >> $bit) & 1)} {
      set pattern [expr {$pattern | (1 << $word)}]
    }
  }
  dict set word_patterns [lindex $address_qn $bit] $pattern
}
set mask [expr {(1 << 1024) - 1}]
set core_range 0
for {set word 2} {$word <= 7} {incr word} {
  set core_range [expr {$core_range | (1 << $word)}]
}
set known [evaluate $word_patterns $mask]
set matches [dict create]
dict for {net pattern} $known {
  if {$pattern == $core_range} {
    dict set matches $net 1
  } elseif {$pattern == (~$core_range & $mask)} {
    dict set matches $net 0
  }
}
set roots {}
dict for {net polarity} $matches {
  set inner 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [dict exists $matches [$input getNet]]} {
          set inner 1
        }
      }
    }
  }
  if {!$inner} {
    lappend roots $net $polarity
  }
}
puts "eco: core register decode found on [llength [dict keys $matches]] nets, [expr {[llength $roots] / 2}] of them roots"
if {![llength $roots]} {
  error "eco: no net decodes the core register range"
}
set core_word ""
foreach {net polarity} $roots {
  if {$polarity} {
    set core_word [gate OR2x2 u_axi_regs.core_word [list A $net B $freeze_word] $core_reference]
    move_loads $net $core_word [list [lindex $added end]]
  }
}
foreach {net polarity} $roots {
  if {!$polarity} {
    set skip {}
    if {$core_word eq ""} {
      set old_word [gate INVx1 [unique eco_core_word] [list A $net] $core_reference]
      set core_word [gate OR2x2 u_axi_regs.core_word [list A $old_word B $freeze_word] $core_reference]
      set skip [list [lindex $added end-1]]
    }
    set inverse [gate INVx1 [unique u_axi_regs.core_word_n] [list A $core_word] $core_reference]
    move_loads $net $inverse $skip
  }
}

# core_side, which decodes the AXI address ports directly
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "eco: no port $name"
  }

  # Follow the input buffer and any hold buffers behind it
  set net [$port getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [pin_net $inst Y]
  }
  if {[llength [$net getBTerms]]} {
    error "eco: port $name has no input buffer"
  }
  return $net
}

# The net that drives an output port, ahead of its output buffer and any
# hold buffers
proc port_driver_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$port getNet]
  set buffered 0
  while {1} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      error "eco: [$net getName] has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [pin_net $inst A]
    set buffered 1
  }
  if {!$buffered} {
    error "eco: port $name has no output buffer"
  }
  return $net
}

set axi_reference [register u_axi_regs.core_side]
set port_words {}
foreach port {s_axi_awaddr s_axi_araddr} {
  set bits {}
  for {set bit 2} {$bit < 12} {incr bit} {
    lappend bits [port_net "$port\[$bit\]"]
  }
  set zero_low [gate NOR3x1 [unique eco_${port}_zero] [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2]] $axi_reference]
  set zero_mid [gate NOR3x1 [unique eco_${port}_zero] [list A [lindex $bits 4] B [lindex $bits 5] C [lindex $bits 6]] $axi_reference]
  set zero_high [gate NOR3x1 [unique eco_${port}_zero] [list A [lindex $bits 7] B [lindex $bits 8] C [lindex $bits 9]] $axi_reference]
  lappend port_words [gate AND4x1 [unique eco_${port}_freeze] [list A $zero_low B $zero_mid C $zero_high D [lindex $bits 3]] $axi_reference]
}
set aw_valid [port_net s_axi_awvalid]
set aw_idle [gate INVx1 [unique eco_awvalid_n] [list A $aw_valid] $axi_reference]
set side_word [gate AO33x2 [unique eco_core_side_word] [list A1 $aw_valid A2 [port_net s_axi_wvalid] A3 [lindex $port_words 0] \
  B1 $aw_idle B2 [port_net s_axi_arvalid] B3 [lindex $port_words 1]] $axi_reference]
# The bridge loads core_side in IDLE (state[0]), and in READ_ACCEPT
# (state[2]) when a read that has not been taken gives way to a write. The
# write's term of side_word is the only one with s_axi_awvalid high.
# Equivalence compares states that are not one-hot too, and synthesis lets
# READ_ACCEPT win over IDLE in core_side's mux.
set read_fire_n [gate NAND2x2 [unique eco_read_fire_n] [list A [port_driver_net s_axi_arready] \
  B [port_net s_axi_arvalid]] $axi_reference]
set side_load [gate AO32x1 [unique eco_core_side_load] [list A1 [true_net "u_axi_regs.state\[2\]" $axi_reference] \
  A2 $read_fire_n A3 $aw_valid B1 [true_net "u_axi_regs.state\[0\]" $axi_reference] \
  B2 [qn "u_axi_regs.state\[2\]"]] $axi_reference]
set core_side [register u_axi_regs.core_side]
set old [pin_net $core_side D]
[$core_side findITerm D] disconnect
set side_next [gate AO31x2 [unique eco_core_side_next] [list A1 $side_word A2 $side_load \
  A3 [qn u_axi_reset.reset] B $old] $axi_reference]
[$core_side findITerm D] connect $side_next
puts "eco: core register range widened"

# Lanes
foreach lane $lanes {
  set prefix "g_lane\[$lane\].u_lane"
  set loop [register $prefix.fwd_sel]
  set compare {}
  foreach bit {0 1 2 3} group_qn $freeze_group_lanes {
    lappend compare [gate XOR2x1 [unique eco_lane${lane}_match] [list A [find_net "$prefix.read_ctx\[$bit\]"] B $group_qn] $loop]
  }
  set read_frozen [gate AND5x1 [escaped $prefix.read_frozen] [list A [lindex $compare 0] B [lindex $compare 1] \
    C [lindex $compare 2] D [lindex $compare 3] E $freeze_enable] $loop]

  # Frozen flags of the data and update stages
  set data_frozen [scan_flop "$prefix.data_frozen\$_DFF_P_" $read_frozen $loop]
  set data_value [gate INVx1 [escaped $prefix.data_frozen] [list A [pin_net $data_frozen QN]] $loop]
  set update_frozen [scan_flop "$prefix.update_frozen\$_DFF_P_" $data_value $data_frozen]
  set update_frozen_n [pin_net $update_frozen QN]

  # A frozen update stage neither forwards nor stores
  foreach name {fwd_sel store_we} {
    set flop [register $prefix.$name]
    set next [pin_net $flop D]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect [gate AND2x2 [unique eco_lane${lane}_$name] [list A $next B $update_frozen_n] $flop]
  }

  # A frozen bin always reads the regfile
  set read [find_net $prefix.read_enable]
  set read_valid [true_net $prefix.u_intake.capture_valid $loop]
  set read_request [gate AO21x1 [escaped $prefix.read_request] [list A1 $read_valid A2 $read_frozen B $read] $loop]
  move_loads $read $read_request [list [lindex $added end]]
  lappend kept_nets $read_request $read_frozen
  puts "eco: lane $lane done, [llength $added] cells so far"
}

foreach net $kept_nets {
  $net setDoNotTouch 1
}

# Legalize the new cells only
# Fillers hold every free site, so they go until the routing round.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach inst $added {
  dict set before $inst [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report the change
set kinds [dict create]
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
puts "eco: cells added [llength $added], flops [llength $flops_added]"
dict for {kind count} $kinds {
  puts [format "eco:   %-24s %3d" $kind $count]
}
set distance 0
foreach inst $added {
  lassign [dict get $before $inst] x y
  lassign [$inst getLocation] nx ny
  set distance [expr {max($distance, abs($nx - $x) + abs($ny - $y))}]
}
puts "eco: largest legalizing move [expr {$distance / 1000.0}] um"

set chain_file [open $::env(CHAINS_OUT) w]
puts $chain_file "# chain clock position instance"
dict for {chain stages} $chains {
  foreach stage $stages position [lsearch -all $stages *] {
    puts $chain_file "$chain [lindex $stage 0] $position [lindex $stage 1]"
  }
}
close $chain_file

# Nets whose pins changed, for the routing round
set changed 0
set net_file [open $::env(ECO_NETS) w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    puts $net_file $name
    incr changed
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [dict exists $pins_before [$net getName]]
        && [dict get $pins_before [$net getName]] eq [net_pins $net]} {
      error "eco: [$net getName] gained a pin unseen"
    }
  }
}
close $net_file
puts "eco: $changed nets changed"

write_db $::env(ECO_ODB)
puts "eco: netlist change written in [expr {[clock seconds] - $start}] s"
