eco-r9: the freeze ECO rebuilt in the same make signoff at b649b79
==================================================================

This is the ECO's part of the ``make signoff RECORD=1`` at commit
``b649b79`` whose base part is ``signoff-r8``: a fresh clone, an empty
build folder on a newly provisioned machine, 8 threads. Once the base's GDS
was written, the ECO was applied to a patched copy, resynthesized, copied
into the base's routed database of this same run, routed, written to GDS and
views and signed off, beside the base's views, sign-off and own checks. So
the ECO's netlist script of ``2fe4583`` (the lanes-active decode from the
state flops' ``QN``) is now built from an empty folder at its own commit,
not on the base of an earlier clean rebuild as in ``eco-r8``.

================ ====== ======= ======= ====== ======= ====== ========
ECO stage        apply  synth   netlist route  gds     views  sign-off
================ ====== ======= ======= ====== ======= ====== ========
minutes          0.0    3.2     0.5     61.9   6.8     4.3    18.8
================ ====== ======= ======= ====== ======= ====== ========

The routing round took 10 minutes longer than in ``eco-r8`` (51.2) on this
machine, with the base's sign-off and release run beside it; it did the
same work:

::

  eco: cells added 141, flops 21
  eco: largest legalizing move 6.966 um
  eco: 297 nets changed
  eco_route: guides cleared on 38447 nets, kept on 9817 nets beside the changes, 297 nets to route
  eco_route: round 0 ends with 19 markers
  eco_route: 19 markers lie only on nets that this stage did not route
  eco_route: 297 nets rerouted in 61.9 minutes

The 19 markers are those of every earlier round, on the base's clock
trunks beside the rails, which the sign-off's routing check, holding the
trunks to the LEF's spacing, does not count.

Sign-off
--------

::

  SIGNOFF PASS porphyry_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``record`` wrote the ECO's figures, and ``runs/signoff_eco.csv`` came out
byte for byte as committed (``git status`` in the clone showed no change),
so the figures of ``eco-r8`` are repeated by this run: setup at SS/TT/FF
+29.0/+170.6/+234.1 ps; hold, functional, +40.7/+24.9/+14.9 ps; hold,
shift, +40.8/+24.9/+14.9 ps; power 26.50 mW at SS on the workload (macros
11.25 mW, leakage 3.42 mW); static drop at SS VDD 1.42%, VSS 1.57%; wire
357,271 um and 554,761 vias; 0 router markers; utilization 55.9%;
port-register skew 17.4 ps. The frozen-base check found 0 changes of ports,
pins, pin order, outline, placement and the M8 and M9 layers, and 21
clock-tree changes, all listed under ``except`` (the new flops); its figures
were 141 cells added, 0 removed, 0 resized, 0 moved and 389 nets rerouted.
The goals passed: 141 added (at most 150) and 0 moved (at most 400).
Coverage was 98.5% of lines and 98.1% of branches; the mutants were 29 of
30 and 19 of 20, with survivors 23 (the copy read enable of lane 7 stuck at
1) and 99 (``read_request`` of lane 5 stuck at 1), both extra regfile reads
that the ports do not show (``doc/verification.rst``).

Own checks
----------

::

  PASS scan_shift: 8 chains shift their pattern through, longest 908 stages
  FAIL targets: 1 of 3 missed (utilization 55.9%, SLVT 12.7%, 52924 instances)
  PASS: crossing skew within 30.0 ps
  FAIL macro_power: 8 macros over budget in estimates from typical-only views, worst per stream: workload regfile 1.44 mW, store 0.48 mW; all-distinct regfile 6.13 mW, store 0.13 mW
  FAIL eco-signoff: targets macro-power

The two failures are the listed misses of ``signoff/pending``.

Worst paths
-----------

``make eco-worst-paths`` printed the ten worst setup and hold paths of each
mode and corner of the ECO (144 lines of path tables). They equal those of
``eco-r8`` line for line, whose record gives them; the worst setup path at
SS is the base's own, ``command_opcode[1]`` to ``store_dirty[0][248]``, at
+29.0 ps.

Picture
-------

``make eco-picture`` on this build wrote a picture byte for byte equal to
``runs/eco-r8.png``, which therefore stands for this run.
