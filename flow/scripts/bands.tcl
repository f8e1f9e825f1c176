# Cell area by floorplan band

# Utilization of the outline and density of each band
set ::outline_utilization 0.56
set ::outline_aspect 1.4
set ::band_density 0.65

# Return the band that an instance name belongs to: lane N, register or spine
proc band_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^g_lane\[([0-9]+)\]\.} $name -> lane]} {
    return "lane $lane"
  }
  if {[string match "u_axi_regs.*" $name]} {
    return register
  }
  return spine
}

# Return a dict of standard cell area in um2 by band, counting every flop at
# the area of the scan flop that replaces it
proc band_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
  set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      set area $scan_area
    } else {
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set band [band_of [$inst getName]]
    if {![dict exists $areas $band]} {
      dict set areas $band 0.0
    }
    dict set areas $band [expr {[dict get $areas $band] + $area}]
  }
  return $areas
}

# Return the total macro area in um2
proc macro_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}
