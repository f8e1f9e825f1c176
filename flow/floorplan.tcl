# Macro, pin and blockage placement

source [file join [file dirname $::env(MACRO_PLACEMENT_TCL)] scripts bands.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
lassign $::env(MACRO_ROWS_HALO_X) halo
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]

# Snap a coordinate down to a grid measured from the die origin
proc snap {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

# Find the macros
set regfiles [dict create]
set stores [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeregfile_128x64"} {
    if {![regexp {^g_lane\[([0-9]+)\]\.} $name -> lane]} {
      error "regfile $name does not name its lane"
    }
    dict set regfiles $lane $inst
  } elseif {$master eq "fakeram7_128x64"} {
    if {![regexp {(entry|best)[^\[]*\[([0-9]+)\]|\[([0-9]+)\][^.]*\.u_(entry|best)} $name -> kind level level_alt kind_alt]} {
      error "store $name names neither its level nor entry or best"
    }
    if {$kind eq ""} {
      set kind $kind_alt
      set level $level_alt
    }
    dict set stores $level $kind $inst
  }
}
set lanes [dict size $regfiles]
if {$lanes == 0 || [dict size $stores] != 6} {
  error "expected N_LANES regfiles and six levels of stores, found $lanes and [dict size $stores]"
}
set regfile_master [[lindex [dict values $regfiles] 0] getMaster]
set regfile_width [expr {double([$regfile_master getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile_master getHeight]) / $dbu}]
set store_master [[dict get $stores 0 entry] getMaster]
set store_width [expr {double([$store_master getWidth]) / $dbu}]
set store_height [expr {double([$store_master getHeight]) / $dbu}]

# Size the bands from cell area
set areas [band_areas $block]
set lane_area 0.0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_area [expr {max($lane_area, [dict get $areas "lane $lane"])}]
}
set strip_width [expr {$core_width / $lanes}]
set regfile_footprint [expr {($regfile_width + $halo) * ($regfile_height + $halo)}]
set lane_height [expr {max($regfile_height + $halo, \
  ($lane_area / $::band_density + $regfile_footprint) / $strip_width)}]
set spine_height [expr {[dict get $areas spine] / $::band_density / $core_width}]
# Leave a gap between entry and best
# The best store's lowest pin (rd_out[0]) is 48 nm above its south edge, and
# an abutting entry store's M4 obstruction counts as wide metal, which needs
# 72 nm. Abutted, the route to that pin broke the spacing in every column.
set store_gap 0.288
set store_height_band [expr {2 * $store_height + $store_gap + $halo}]
set register_height [expr {[dict get $areas register] / $::band_density / $core_width}]
set spare [expr {$core_height - $lane_height - $spine_height - $store_height_band - $register_height}]
puts [format "bands: lane %.2f, spine %.2f, store %.2f, register %.2f, spare %.2f um" \
  $lane_height $spine_height $store_height_band $register_height $spare]
if {$spare < 0} {
  puts "warning: the bands exceed the core by [format %.2f [expr {-$spare}]] um, so they run above 65% density"
}

# Give the spare height to the spine
set spine_height [expr {$spine_height + $spare}]
set spine_ly [expr {$core_ly + $lane_height}]
set store_ly [snap [expr {$spine_ly + $spine_height}] 0.048]
set register_ly [expr {$store_ly + $store_height_band}]

# Place each regfile at the east side of its lane strip
dict for {lane inst} $regfiles {
  set x [snap [expr {$core_lx + ($lane + 1) * $strip_width - $regfile_width}] 0.048]
  set y [snap $core_ly 0.048]
  if {$y < $core_ly} {
    set y [expr {$y + 0.048}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus LOCKED
}

# Place the stores in six columns, entry south and best north
set column_width [expr {$core_width / 6}]
set channels {}
dict for {level kinds} $stores {
  set x [snap [expr {$core_lx + ($level + 1) * $column_width - $store_width}] 0.048]
  place_macro -macro_name [[dict get $kinds entry] getName] -location [list $x $store_ly] -orientation R0
  place_macro -macro_name [[dict get $kinds best] getName] \
    -location [list $x [expr {$store_ly + $store_height + $store_gap}]] -orientation R0
  [dict get $kinds entry] setPlacementStatus LOCKED
  [dict get $kinds best] setPlacementStatus LOCKED
  lappend channels [list [expr {$core_lx + $level * $column_width}] $x]
}
# Keep the placer out of each store channel, but for the strip beside the pins
set pin_strip 3.0
foreach channel $channels {
  lassign $channel channel_lx store_lx
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_lx * $dbu)}] [expr {round($store_ly * $dbu)}] \
    [expr {round(($store_lx - $halo - $pin_strip) * $dbu)}] \
    [expr {round(($store_ly + 2 * $store_height + $store_gap) * $dbu)}]]
  $blockage setSoft
}

# Place the pins by edge and band
set bins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend bins bin_valid\[$lane\] bin_ready\[$lane\]
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend bins bin_data\[$bit\]
  }
}
set east {}
set north {axi_clk}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {res_*} $name] || [string match {cmt_*} $name]} {
    lappend east $name
  } elseif {[string match {s_axi_*} $name]} {
    lappend north $name
  } elseif {$name ni $bins && $name ne "axi_clk" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend south $name
  }
}
set south [lsort -dictionary $south]

# Bins enter at the lane band, res and cmt at the spine, AXI over the north
# edge, and the rest in the logic of the lane strip east of the middle
set south_lx [expr {$core_lx + int($lanes / 2) * $strip_width + 1.0}]
set south_ux [expr {$south_lx + $strip_width - $regfile_width - $halo - 2.0}]
set_io_pin_constraint -group -order -pin_names $bins -region \
  left:[format %.3f [expr {$core_ly + 1.0}]]-[format %.3f [expr {$core_ly + $lane_height}]]
set_io_pin_constraint -pin_names $east -region \
  right:[format %.3f $spine_ly]-[format %.3f [expr {$spine_ly + $spine_height}]]
set_io_pin_constraint -pin_names $north -region \
  top:[format %.3f [expr {$core_lx + 5.0}]]-[format %.3f [expr {$core_ux - 5.0}]]
set_io_pin_constraint -group -order -pin_names $south -region \
  bottom:[format %.3f $south_lx]-[format %.3f $south_ux]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

# Fix the pins, so that later stages keep them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
