signoff-r4: SIGNOFF PASS of the base from a clean checkout
==========================================================

``make signoff RECORD=1`` ran in a clean checkout of commit ``05fb7e9`` with
``build/`` a fresh link under ``/var/cache``. It built the base from
synthesis through detailed routing (run ``route-n8-r5``, with the power grid
of ``grid-r1``) on 8 threads:

========== ======= ====== ===== ====== ====== =======
Stage      synth   floor  place cts    grt    route
========== ======= ====== ===== ====== ====== =======
seconds    198     222    1147  645    1052   9960
========== ======= ====== ===== ====== ====== =======

Global route had no overflow, and the detailed router ended with no marker
after its last iteration (the last markers, one to three, took it from the
fourth to the 64th). The run was then continued in the same checkout with
the closure stage, commits ``d9433da`` to ``7197142``, and every earlier stage
was kept by its content stamp. The sign-off of commit ``7197142`` is this
record's.

Closure
-------

The flow's extraction read -9.9 ps of setup at SS on the routed design, on
the path from ``command_level`` to the store dirty bits, as in
``route-n8-r4``. The first closure made 7 threshold-voltage swaps and reached
+11.8 ps, but the incremental global router that the resizer needs took the
wires off the 11 nets of the swapped cells, and the first sign-off found them
open (``lvs``: 11 of 48,586 nets open; ``parasitics``: 11 nets without
parasitics). A routing round on those nets was started and was stopped together with
the ECO's round, since both ran the same script. The
stage now makes the swaps again on the routed database in a session without
the router:

::

  closure: before repair
  worst slack max -9.9
  worst slack min 14.8
  closure: after the swaps
  worst slack max 11.8
  closure: 0 cells added, 7 resized, 0 moved, 0 nets to reroute, 3.3 minutes
  apply_swaps: 7 cells swapped

Sign-off
--------

::

  SIGNOFF PASS porphyry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout without the locked limits beside it;
``signoff lock`` in the main checkout printed ``LOCK PASS``.

================================ =================================== ==========================
Figure                           signoff-r3                          signoff-r4
================================ =================================== ==========================
setup slack SS / TT / FF         +30.2 / +182.9 / +246.0 ps          +28.2 / +170.4 / +234.1 ps
hold, functional, SS / TT / FF   +41.5 / +25.9 / +11.5 ps            +39.2 / +26.3 / +14.8 ps
hold, shift, SS / TT / FF        +31.7 / +14.2 / +5.6 ps             +39.8 / +22.6 / +11.5 ps
slew pins over the limit         18                                  0
scan outputs without a buffer    7                                   0
router markers, DRC beyond stock 0, 0                                0, 0
static drop VDD / VSS            0.75% / 0.69% (TT, every strap fed) 1.41% / 1.57% (SS, bumps)
power on the workload            28.78 mW (TT)                       26.46 mW (SS)
port-register skew, core_clk     17.7 ps                             17.6 ps
core_clk to axi_clk skew         +14.8 ps                            +6.5 ps
cell area                        6530.3 um2                          6545.2 um2
wire length                      353,908 um                          353,065 um
utilization                      55.8%                               55.8%
================================ =================================== ==========================

The drop is now judged at SS and at the 450 bump points of each net, so it is
higher than the earlier figure fed along every strap.

The own checks, the typical-corner power and drop and the worst-path reports
were started on this database after the sign-off and did not end: the
machine that held the database was replaced, and its build folder went with
it. Their figures on this design come from the next clean run,
``signoff-r5``.

Not run: ``signoff run --release`` on this database.
