eco-r2: freeze ECO on the base of signoff-r5, routing stalled at 22 markers
============================================================================

``make -k -j 2 eco-signoff eco-views RECORD=1`` ran in the checkout of
``signoff-r5`` once the base's sign-off had passed, on 8 threads, with commit
``c7dd7b0`` (the same ECO scripts as ``8a51d42``). It was started by hand
because the first try inside ``make signoff`` failed at once: the ECO's
sub-makes of the stock flow ran without ``-j1`` under the ``-j 3`` of
``make signoff``, so that the stock synthesis read its canonical RTLIL before
it was written. Commit ``c7dd7b0`` gives them ``-j1``.

The netlist change was the same as in ``eco-dev-r2``:

::

  eco: cells added 141, flops 21
  eco: largest legalizing move 6.966 um
  eco: 297 nets changed

The routing round kept the guides of the 9,305 nets that pass within 5 um of
a new cell, and cleared the other 38,959:

::

  eco_route: 297 nets to reroute
  eco_route: guides cleared on 38959 nets, kept on 9305 nets beside the changes, 297 nets to route

Pin access took 9.5 minutes. The detailed router then went down quickly and
stood still:

============== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Iteration      0      1      2      3      4      5      6      7      8      9      10
Markers        1,380  232    222    38     23     23     22     22     22     22     22
============== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Iterations 0 and 1 took 15.7 and 17.3 minutes, iterations 2 to 5 took 4
minutes together, and iteration 6, the first of the "stubborn tiles" kind,
took 12.4 minutes.

::

  Viol/Layer          M1     M2
  Metal Spacing        6     13
  eolKeepOut           0      3

The same 22 markers stood from the sixth iteration to the eleventh, so the 64
iterations of the round would have taken hours more. The run was stopped in
its eleventh iteration; it wrote no database.

Compared with ``eco-r1`` (128 markers, 80 of them M2 shorts, when the nets
beside the new cells had no guides), keeping those guides removed every
short. The wire length of the routed design rose from 353,065 um to
357,617 um, because the router took the 9,305 guided nets up and laid them
again.

What changed after this run
---------------------------

``flow/eco_route.tcl`` now stops each router run after
``ECO_ROUTE_END_ITER`` iterations (6 for the ECO) and then runs up to
``ECO_REPAIR_ROUNDS`` (3) repair rounds. A repair round reads the router's
marker report, takes the wires off the signal nets named in the markers,
routes them globally again, keeps the guides of the nets that pass within
5 um of a marker, and runs the detailed router again. Each round writes its
database and marker report. The run of that script is ``eco-r3``.
