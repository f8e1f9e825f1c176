# Die and core outline

source [file join [file dirname [info script]] bands.tcl]

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]

# Size the core from cell and macro area
set cell_area 0.0
dict for {band area} [band_areas $block] {
  set cell_area [expr {$cell_area + $area}]
}
set macro_area [macro_area $block]
set core_area [expr {($cell_area + $macro_area) / $::outline_utilization}]

# Shape it at 1.4:1 on the site and row grid
set site_width 0.054
set row_height 0.270
set width [expr {$site_width * ceil(sqrt($core_area * $::outline_aspect) / $site_width)}]
set height [expr {$row_height * ceil($core_area / $width / $row_height)}]

# Leave four rows of margin for the pins
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_x [expr {$width + 2 * $margin_x}]
set die_y [expr {$height + 2 * $margin_y}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $width $height]

set out [open $::env(OUTLINE) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_x $die_y]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
close $out
