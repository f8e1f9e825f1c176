# Keep the freeze ECO's nets

# The global placer removes synthesis buffers, and with the buffer on
# fwd_sel goes its name. Mark the four nets that the ECO script finds by
# name as don't-touch, so that they reach the routed database intact.
set block [ord::get_db_block]
set kept 0
foreach net [$block getNets] {
  if {[regexp {^g_lane\\\[[0-9]+\\\]\.u_lane\.(fwd_sel|store_we|read_enable|read_ctx\\\[[0-9]\\\])$} [$net getName]]} {
    $net setDoNotTouch 1
    incr kept
  }
}
set lanes [llength [lsearch -all -regexp [lmap net [$block getNets] {$net getName}] {u_lane\.fwd_sel$}]]
puts "keep_eco_nets: $kept nets kept for $lanes lanes"
if {$lanes == 0 || $kept != 7 * $lanes} {
  error "keep_eco_nets: expected fwd_sel, store_we, read_enable and read_ctx\[3:0\] in every lane"
}
