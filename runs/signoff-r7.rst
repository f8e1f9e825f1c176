signoff-r7: the base rebuilt from an empty build folder by one make signoff
===========================================================================

This is the base's part of one ``make signoff RECORD=1`` at commit
``77ba65b``, whose ECO part is ``eco-r7``. It ran in a fresh clone of the
repository with no local changes, beside the locked limits, with ``build/``
a new link to an empty folder under ``/var/cache``. Every stage of the base
ran, from synthesis to GDS, views, sign-off, typical-corner power, own checks
and worst paths; none was taken from an earlier build.

======== ====== ========= ====== ====== ====== ======= ======= ====== ======
Stage    synth  floorplan place  cts    grt    route   closure gds    views
======== ====== ========= ====== ====== ====== ======= ======= ====== ======
minutes  2.6    3.8       15.7   7.3    12.5   132.8   3.5     6.7    3.9
======== ====== ========= ====== ====== ====== ======= ======= ====== ======

The sign-off took 20.7 minutes, beside the ECO's routing round. The run
started at 00:01, and the base's part had ended by 03:45 (about 3 h 44 min).

Each stage repeated the clean rebuild of ``signoff-r5``: the global route's
metrics were equal, the detailed router reported the same violation count
in each of its iterations, and the closure made the same 7 swaps from the
same -9.9 ps:

::

  closure: 0 cells added, 7 resized, 0 moved, 0 nets to reroute, 2.3 minutes
  apply_swaps: 7 cells swapped

The crossing skew check passed after the clock tree and again on the final
database (``PASS: crossing skew within 30.0 ps``).

Sign-off
--------

::

  SIGNOFF PASS porphyry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` ran and passed. ``record`` wrote ``runs/signoff.csv`` anew, and it
came out byte for byte as committed, so the figures of ``signoff-r5`` and
``signoff-r6`` stand: setup at SS/TT/FF +28.2/+170.4/+234.1 ps; hold,
functional, +39.2/+26.3/+14.8 ps; hold, shift, +39.8/+22.6/+11.5 ps; power
26.46 mW at SS on the workload (28.92 mW at TT); static drop at SS 1.57%
(worst rail; 1.46% at TT); 0 router markers; no DRC marker outside the
stock rules (43,766 stock markers in 54 of 266 windows, not judged);
wire 353,065 um and 551,335 vias; utilization 55.8%. The worst-paths
reports of the six modes and corners equal those of ``signoff-r5`` line for
line (its record gives them).

Own checks
----------

::

  PASS scan_shift: 8 chains shift their pattern through, longest 901 stages
  PASS four_state: no unknown control output in 747 cycles after release
  FAIL targets: 1 of 3 missed (utilization 55.8%, SLVT 12.8%, 52783 instances)
  FAIL macro_power: 8 macros over budget in estimates from typical-only views, worst per stream: workload regfile 1.44 mW, store 0.48 mW; all-distinct regfile 6.13 mW, store 0.13 mW
  PASS: crossing skew within 30.0 ps
  FAIL own-checks: targets macro-power

The two failures are the listed misses of ``signoff/pending``, and they end
``make signoff-base`` with an error after the sign-off passed.

Views
-----

Each corner's Liberty model was written in a session of its own. The 91
clock-to-output arcs at the smallest load span 284 to 603 ps at SS, 212 to
444 ps at TT and 170 to 352 ps at FF (``cmt_ready``: 469.7, 334.9 and
257.5 ps), so the fast model does not carry the slow corner's delays. The
FF Liberty equals that of the earlier build byte for byte.

Picture
-------

``make picture PICTURE=route`` on this build wrote a picture byte for byte
equal to ``runs/route-n8-r5.png``, which therefore stands for this run.
