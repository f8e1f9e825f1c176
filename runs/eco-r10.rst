eco-r10: the freeze ECO on the mended base, SIGNOFF FAIL on three faults of its netlist script
==============================================================================================

This is the ECO's part of the ``make signoff RECORD=1`` at commit
``f050924`` whose base part is ``signoff-r9``: a fresh clone, an empty build
folder on a newly provisioned machine, 8 threads. It is the first build of
the ECO on the base with the mended register block.

================ ====== ======= ======= ====== ======= ====== ========
ECO stage        apply  synth   netlist route  gds     views  sign-off
================ ====== ======= ======= ====== ======= ====== ========
minutes          0.0    1.4     0.2     23.7   4.1     2.8    11.7
================ ====== ======= ======= ====== ======= ====== ========

The patched synthesis cut ``u_result_merge.older`` into two words of 32 bits,
which ``eco/rename_registers.py`` of ``f050924`` maps to the base's names
(``PASS rename_registers: 49 registers renamed``). The netlist change and its
routing round:

::

  eco: cells added 142, flops 21
  eco: largest legalizing move 5.94 um
  eco: 298 nets changed
  eco_route: guides cleared on 38323 nets, kept on 9064 nets beside the changes, 298 nets to route
  eco_route: round 0 ends with 18 markers
  eco_route: 18 markers lie only on nets that this stage did not route
  eco_route: no signal net in the markers to route again
  eco_route: 298 nets rerouted in 23.7 minutes

Sign-off
--------

::

  SIGNOFF FAIL porphyry_eco (not signed off): 22 passed; failed: equiv, rtl, routing, lvs, electrical; open: ir; not applicable: lock, antenna, rebuilt, levels, faults, record
  fail registers: 1 of 6483 registers' next states differ from the synthesised netlist: u_axi_regs.core_side
  fail registers: 1 of 6531 registers' next states differ from the RTL: u_axi_regs.core_side
  fail rules/Short/M2: 2 in .../routing/violations.txt: clknet_leaf_509_core_clk and inst:g_lane[2].u_lane.update_frozen$_DFF_P_ at 52.242 29.547 um, ... at 52.572 29.547 um
  fail shorts: 1 shorts: clknet_leaf_509_core_clk to the inside of g_lane[2].u_lane.update_frozen$_DFF_P_
  fail slew/func/SS: 2 pins over; worst eco_53/B 0.3255 ns (at most 0.32), eco_62/B 0.3215 ns (at most 0.32)

The frozen-base check, the size goals (142 cells added, 0 moved), timing
(setup at SS +4.3 ps, hold at FF +6.5 ps in both modes), gate-level
simulation, DRC and the rest passed; the drop at full load was 2.82% on VDD
and 2.76% on VSS (38.72 mW), the listed miss ``porphyry_eco:ir``. The own
checks: scan shift passed (8 chains, longest 908), the four-state simulation
of the patched RTL passed (1,095 cycles), the crossing skew passed
(+8.5 ps), targets missed utilization (55.7%) and macro power missed on the
all-distinct stream, both listed.

Diagnosis
---------

1. ``core_side``. The mend lets ``READ_ACCEPT`` load ``core_side`` from the
   write address when a read that has not been taken gives way to a write.
   The netlist script added the FREEZE word's term to ``core_side`` in
   ``IDLE`` only, so a FREEZE write offered behind a held-off read left
   ``core_side`` low. A random simulation of the register's next state on
   both netlists (addresses biased to the FREEZE word) showed a second
   difference, in states that are not one-hot: with ``state[0]`` and
   ``state[2]`` both high, the patched synthesis takes ``READ_ACCEPT``'s
   branch, so the ``IDLE`` term must be gated by ``state[2]`` low.
2. Slew. Each FREEZE group flop (x4, by the register block) drives the
   compares of all eight lanes along the south edge; the compare of lane 0
   on ``freeze_group[3]`` had 0.326 ns. In ``eco-r9`` the same net passed
   with its cells placed on the earlier base.
3. Short. The new flop ``update_frozen`` of lane 2 was legalized under an M2
   wire of the kept clock leaf ``clknet_leaf_509_core_clk``. The routing
   round's marker named that net and the cell; it routes again only the
   nets of markers that name a net which it has routed, so it left the
   marker as one of the base's.

Fix (commit ``8f92269``): the core_side term is ``side_word & (state[2] &
!read_fire & awvalid | state[0] & !state[2]) & !reset``, with the read's
fire from ``s_axi_arready``'s net ahead of its output buffer; a BUFx4 among
the lanes drives each group bit's compares; and a routing marker that names
a cell the ECO added has every net it names, a kept clock leaf among them,
routed again. On this run's base, the new netlist script adds 149 cells (21
flops), and ``signoff run --only equiv,rtl`` on its unrouted netlist passed
both (it had failed ``equiv`` with the first form of the term, which let
``IDLE`` load alongside ``READ_ACCEPT``). The ECO's next build is
``eco-r11``.
