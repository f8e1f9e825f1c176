grid-r2: static drop at full load, and grids within M8 and M9
=============================================================

Power and drop were judged on the whole workload run, whose lanes average
about 0.39 bins a cycle, so the 2% limit was met at 26.46 mW (``grid-r1``,
``signoff-r8``). Since commit ``9391db7`` both sign-offs take the workload's
longest stretch in which every lane accepts a bin in every cycle as their
power window (``full_load_from_ns`` to ``full_load_to_ns``, 302 cycles from
4352.5 to 4654.5 ns, printed by the bench). This record gives the drop in
that window and what a change of the grid within M8 and M9 gains.

Each row is ``signoff run signoff/porphyry.toml --only power,ir`` at SS in a
scratch build folder, on the routed base of the clean build at ``cea9a63``
before its closure stage (``route/porphyry.odb``, 16 cells fewer resized than
the final database). For every row the grid was torn up, including the M9
supply pins, and rebuilt with ``pdngen`` and the row's copies of
``flow/pdn.tcl`` and ``flow/pdn_straps.tcl``, signal wiring kept; the feed
points were those of ``scripts/feed_points.py`` for the row's strap pitch.
The first row rebuilds the grid as drawn, because the closure stage's
``global_connect`` had not yet joined the hold cells of the routed database
to the supply nets.

::

  PASS  power        4 of 4 items passed, 223 s
        note: activity is counted from 4352.5 to 4654.5 ns of the run's 17177
  FAIL  ir           0 of 2 items passed, 375 s
        fail drop/VDD: 2.8186 % (at most 2), 17.8 mV at g_lane[7].u_lane.u_regfile.u_macro (179.236, 18.048)
        fail drop/VSS: 2.7551 % (at most 2), 17.4 mV at g_lane[6].u_lane.u_regfile.u_macro (156.436, 17.664)
  figures: power_mw=38.666

============================================== ========= =========
Grid, at full load (38.67 mW at SS)            VDD       VSS
============================================== ========= =========
as built: M9 2.0 um at 7.2 um, M8 rails 0.2 um 2.82%     2.76%
M8 rails 0.23 um (0.04 um between the nets)    2.74%     2.69%
M9 at 6.0 um pitch (1.0 um gaps), M8 0.23 um   2.48%     2.67%
============================================== ========= =========

The window draws 38.67 mW, of which the eight regfiles 18.6 mW (2.19 to
2.71 mW each) and the stores 1.5 mW. Every worst node is a regfile. In the
current map of VSS the regfiles sit at 9.2 to 16.8 mV and the worst
standard cell at 8.9 mV, so about half of the worst drop lies between the
strap over a regfile and its M4 pins. Each regfile is 8.36 um wide, and the
pin-coverage rule of the specification (pitch plus narrow strap width at most
8.26 um) places one M9 strap of each net over it. That strap carries the
regfile's current vertically from the spine rows, since the macro has no
rows and no M8 row rails. The standard cells alone would stay near 1.4%.

Within the two power layers and the 50 um bump array, no grid meets 2%. M9
is at the 2.0 um width limit of the deck, and a 6.0 um pitch leaves the
1.0 um that M9 needs between wide wires, so it is the densest M9. The M8
rails already cover about three quarters of M8. A grid that meets the limit
needs more metal over the regfiles (power on M7 or M5 above them, which the
layer plan gives to signals), or a denser bump array from the chip. The miss
is listed in ``signoff/pending`` for both revisions.

Not done here: the variants were not routed, so their DRC, router check and
timing are unknown; M9 at 6.0 um pitch adds stacks through M3 to M7. The
typical corner and the ECO revision were not run in this study; their
figures are in the sign-off records.
