# Clock tree preparation

# Estimate clock wires on M5
# The platform takes 51 ohm/um for clock wires, well above the 19 of M5
# where the trunks are routed, and the tree builder sizes against it.
set_wire_rc -clock -layer M5

# Detach the macro clock gates
# The tree builder gives the clock gates of the macros a tree of their own,
# which clocks the macros apart from the registers. Their clock pins are
# taken off the clock here, and post_cts.tcl hangs each gate on the nearest
# leaf of the register tree.
set ::macro_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_pins 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_pins
    }
  }
  if {$macro_pins > 0} {
    lappend ::macro_clock_gates $inst
    [$inst findITerm CLK] disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_gates] macro clock gates detached"

# Size up the macro clock gates
# An ICGx1 drives a 25 fF macro clock pin with about 300 ps of slew at SS.
# ICGx8DC brings that under 60 ps.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach gate $::macro_clock_gates {
  $gate swapMaster $gate_master
}
if {[llength $::macro_clock_gates] == 0} {
  error "pre_cts: no clock gate drives a macro"
}
