eco-r7: the freeze ECO rebuilt on the base of signoff-r7 by the same make signoff
================================================================================

This is the ECO's part of the ``make signoff RECORD=1`` at commit
``77ba65b`` whose base part is ``signoff-r7``: a fresh clone, an empty build
folder, 8 threads. Once the base's GDS was written, the ECO was applied to
a patched copy, resynthesized, copied into the base's routed database,
routed, written to GDS and views and signed off, beside the base's views,
sign-off and own checks.

================ ====== ======= ======= ====== ======= ====== ========
ECO stage        apply  synth   netlist route  gds     views  sign-off
================ ====== ======= ======= ====== ======= ====== ========
minutes          0.0    2.3     0.4     52.6   5.8     5.0    about 21
================ ====== ======= ======= ====== ======= ====== ========

The whole command took 269.9 minutes (4 h 30 min) and ended with an error
only through the own checks' listed misses (targets in both revisions,
macro power in the base).

The netlist change and the routing round repeated ``eco-r5``: 141 cells
added (21 flops), none moved, 297 nets routed with 9,501 nets' guides kept,
19 markers after the first round, all on the base's clock trunks beside the
rails, and no repair round:

::

  eco_route: round 0 ends with 19 markers
  eco_route: 19 markers lie only on nets that this stage did not route
  eco_route: 297 nets rerouted in 52.5 minutes

Sign-off
--------

::

  SIGNOFF PASS porphyry_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``record`` wrote the ECO's 15 figures, and ``runs/signoff_eco.csv`` came out
byte for byte as committed: setup slack +0.25 ps at SS (+170.6 at TT,
+234.0 at FF), hold +15.0 ps (functional +39.3/+25.1/+15.0, shift
+39.5/+25.1/+15.0 ps at SS/TT/FF), power 26.50 mW at SS, drop 1.42% (VDD)
and 1.57% (VSS), wire 357,642 um and 554,886 vias, 391 nets rerouted,
utilization 55.9%, coverage 98.5% of lines and 98.1% of branches.

The mutant counts are the one figure that moved: 29 of 30 over all modules
and 18 of 20 in control logic, against 29 and 19 in ``eco-r5`` and 28 and 19
in ``eco-r6``, all above the 85% and 70% required. Mutants 23 and 99 (extra
regfile reads) survive in every run. Mutant 2 (the rate clear on ``last``)
and mutant 109 (the command mask loaded while idle) are replaced in some
runs, when the tool's proof or its rule for unused reads decides in time,
and survive in others; here 109 survived, beside the base's sign-off
running at the same time. The base's sign-off gave 28 of 30 and 19 of 20,
as in ``signoff-r6``.

Own checks
----------

::

  scan_shift: 6455 scan flops in the netlist
  PASS scan_shift: 8 chains shift their pattern through, longest 908 stages
  FAIL targets: 1 of 3 missed (utilization 55.9%, SLVT 12.7%, 52924 instances)

The targets check misses only the listed utilization.

Picture
-------

``make eco-picture`` on this build wrote a picture byte for byte equal to
``runs/eco-r5.png``, which therefore stands for this run.
