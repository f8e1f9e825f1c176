eco-r12: the freeze ECO on the base of signoff-r11, SIGNOFF OPEN on the full-load drop
======================================================================================

This is the ECO's part of the ``make signoff RECORD=1`` at commit
``676cc0a`` whose base part is ``signoff-r11``, on the same machine and in
the same build folder, 8 threads, with the ECO folder started empty: the
patch, synthesis (101 s), netlist change (16 s), routing round (97.7
minutes, beside a CI run at lowered priority), GDS (245 s), views and
sign-off all ran. The routing round went as in ``eco-r11``:

::

  eco_route: 307 nets to reroute
  eco_route: guides cleared on 38322 nets, kept on 9063 nets beside the changes, 307 nets to route
  eco_route: round 0 ends with 18 markers
  eco_route: 16 markers lie only on nets that this stage did not route
  eco_route: round 3 ends with 66 markers
  eco_route: 308 nets rerouted in 97.7 minutes

Sign-off
--------

::

  fail drop/VDD: 2.8192 % (at most 2), 17.8 mV at g_lane[7].u_lane.u_regfile.u_macro (179.236, 18.048)
  fail drop/VSS: 2.756 % (at most 2), 17.4 mV at g_lane[6].u_lane.u_regfile.u_macro (156.436, 17.664)
  SIGNOFF OPEN porphyry_eco (not signed off): 27 passed; open: ir; not applicable: lock, antenna, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff_eco.csv`` byte for byte as ``eco-r11``
did, so the ECO's figures are those of ``runs/eco-r11.rst``: setup at SS
+4.3 ps, hold at FF +6.5 ps in both modes, 38.72 mW at full load, 149 cells
added (21 flops) and none moved, utilization 55.7%. The frozen-base check
passed, M8 and M9 being those of ``signoff-r11``. ``make eco-worst-paths``
printed the same worst paths as ``eco-r11``, and ``make eco-picture`` on
this build wrote ``runs/eco-r11.png`` byte for byte.

Own checks
----------

::

  PASS scan_shift: 8 chains shift their pattern through, longest 908 stages
  PASS four_state: no unknown control output in 1095 cycles after release
  FAIL targets: 1 of 3 missed (utilization 55.7%, SLVT 15.2%, 52036 instances)
  clock_skew: axi_clk against core_clk +8.9 ps at SS, limit 30 ps
  PASS: crossing skew within 30.0 ps
  FAIL edge_rules: 13379 breaks in build/porphyry-eco/results/asap7/porphyry/base/6_final.gds
  FAIL macro_power: 8 macros over budget in estimates from typical-only views, worst per stream: workload regfile 1.44 mW, store 0.48 mW; all-distinct regfile 6.13 mW, store 0.13 mW

The edge rules find M2, M8 and M9 clean, the base's three M3 gaps (20.0 and
24.0 nm) and 13,376 gaps on M1 (6,015 tip to side, 5,344 and 2,017 tip to
tip), against the base's 13,346. The three failures are listed misses.
