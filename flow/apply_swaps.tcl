# Threshold-voltage swaps on the routed database

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each listed cell to its new master
# Both masters share the footprint and the pins, so every wire stays.
set channel [open $::env(CLOSURE_SWAPS)]
set swapped 0
while {[gets $channel line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "apply_swaps: cannot swap $name to $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "apply_swaps: $name does not take $master_name"
  }
  incr swapped
}
close $channel
puts "apply_swaps: $swapped cells swapped"
write_db $::env(RESULTS_DIR)/5_route.odb
