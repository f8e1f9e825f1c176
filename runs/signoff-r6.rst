signoff-r6: the base in the make signoff of both revisions, SIGNOFF PASS again
==============================================================================

This is the base's part of the ``make signoff RECORD=1`` at commit
``a0e9565`` whose ECO part is ``eco-r5``. It ran in the checkout of
``signoff-r5`` after ``git pull``, with no local changes, beside the locked
limits. The base's stages from synthesis to routing were kept, since their
inputs' content was the same as in ``signoff-r5``; the closure stage ran
again because ``flow/eco_route.tcl``, which it shares with the ECO, had
changed, and the GDS, views, sign-off, typical-corner power, own checks and
worst paths followed.

================ ======= ====== ====== ==========
Stage            closure gds    views  sign-off
================ ======= ====== ====== ==========
minutes          5.1     7.9    4.7    about 24
================ ======= ====== ====== ==========

The closure made the same 7 swaps from the same -9.9 ps (+11.8 ps after
them) and rerouted nothing, so the routing round that changed was not used:

::

  closure: 0 cells added, 7 resized, 0 moved, 0 nets to reroute, 3.5 minutes
  apply_swaps: 7 cells swapped

Sign-off
--------

::

  SIGNOFF PASS porphyry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` ran and passed. ``runs/signoff.csv``, written again with
``--record``, came out byte for byte as before, so every figure of
``signoff-r5`` stands: setup at SS/TT/FF +28.2/+170.4/+234.1 ps; hold,
functional, +39.2/+26.3/+14.8 ps; hold, shift, +39.8/+22.6/+11.5 ps; power
26.46 mW at SS on the workload (28.92 mW at TT); static drop at SS 1.41%
(VDD) and 1.57% (VSS); 0 router markers; no DRC marker outside the stock
rules. The worst-paths report printed the same 140 lines as in
``signoff-r5`` (its record gives them).

Own checks
----------

::

  PASS scan_shift: 8 chains shift their pattern through, longest 901 stages
  PASS four_state: no unknown control output in 747 cycles after release
  FAIL targets: 1 of 3 missed (utilization 55.8%, SLVT 12.8%, 52783 instances)
  FAIL macro_power: 8 macros over budget in estimates from typical-only views, worst per stream: workload regfile 1.44 mW, store 0.48 mW; all-distinct regfile 6.13 mW, store 0.13 mW
  PASS: crossing skew within 30.0 ps

The two failures are the listed misses of ``signoff/pending``.
