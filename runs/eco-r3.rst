eco-r3: freeze ECO on the base of signoff-r5, first round and repair round
==========================================================================

The ECO was built again in the checkout of ``signoff-r5`` with
``make -k -j 2 eco-signoff eco-views RECORD=1`` at commit ``988310d``, on 8
threads: each router run stops after 6 iterations, and up to 3 repair rounds
follow. The ECO's sources were applied and synthesized again, since the
patched copy includes ``doc/``, which had changed; the netlist change came
out as before (141 cells, 21 flops, largest legalizing move 6.966 um, 297
nets changed).

First round
-----------

The first round repeated ``eco-r2`` exactly up to its seventh iteration
(iterations 0 to 6; ``-droute_end_iter 6`` runs the sixth as well):

::

  eco_route: guides cleared on 38959 nets, kept on 9305 nets beside the changes, 297 nets to route
  eco_route: round 0 ends with 22 markers

The marker report of that round names the nets of each marker:

=============================== ============================= ======= =======
Nets                            Rule                          Layer   Markers
=============================== ============================= ======= =======
clock trunks and clock ports    Metal Spacing                 M1, M2  19
and ``VDD`` or ``VSS``
``net8677`` and                 Lef58EolKeepOut               M2      3
``clknet_leaf_260_core_clk``
=============================== ============================= ======= =======

The 19 markers of the first kind lie between the base's clock trunks
(``clknet_0_core_clk``, ``clknet_1_0_0_core_clk``, ``clknet_1_1_0_core_clk``,
``clknet_0_axi_clk``) or the clock port nets and the supply rails, at 10
places spread over the die. The routing round neither took up nor routed any
clock net: their wires are those of the base, whose own router ended with no
marker and whose sign-off routing check (``drt::check_drc`` on the layout,
with the technology LEF's spacing for nets with a non-default rule) passed.
The router of the ECO round holds those nets to the double spacing of the
clock's non-default rule. This is read from the report and not proved: no
router run on the unchanged base was made to show the same 19 markers there.
Only ``net8677``, which the round routed, has its own markers.

The first repair round of ``988310d`` took up every signal net named in a
marker, clock trunks among them, and was stopped in its first iteration,
since rerouting the base's clock trunks would change the frozen clock tree's
wires. Commit ``4230304`` routes again only the nets that the stage routed,
and can resume from the saved first round.

Repair round
------------

The stage was resumed from the saved database of the first round, by the
same flow command with ``ECO_ROUTE_RESUME=1`` and ``ECO_ROUTE_ODB`` naming
that database:

::

  eco_route: round 0 resumed from its database, 22 markers, 9602 nets routed
  eco_route: 19 markers lie only on nets that this stage did not route
  eco_route: repair round 1: 1 nets of 22 markers routed again
  eco_route: guides cleared on 8752 nets, kept on 849 nets beside the changes, 1 nets to route

Pin access took about 10 minutes again, and each of the first two
iterations of the repair round went over the whole die as in the first
round, although the round routed one net and the 849 nets beside its
markers:

============== ====== ====== ====== ======
Iteration      0      1      2      3
Markers        44     22     22     22
============== ====== ====== ====== ======

::

  Viol/Layer          M1     M2
  Metal Spacing        6     13
  eolKeepOut           0      3

The round came back to the same 22 markers, the three end-of-line keep-outs
between ``net8677`` and ``clknet_leaf_260_core_clk`` among them: routing
``net8677`` again did not move its end away from the clock leaf's wire,
which the stage does not route. The run was stopped in the fourth iteration
of the repair round (about 45 minutes into the resumed stage), so that the
records could land within the session; no database of the repair round was
written.

Not run: the ECO's GDS, views and sign-off. What this run decided:

* Keeping the guides of the nets beside the new cells mends every short of
  ``eco-r1``; the first round ends with 22 markers, of which only the 3 on
  ``net8677`` touch a net that the ECO's stage routed.
* Routing that net again does not mend them; the clock leaf beside it, or
  the placement of the cell at its end, has to change.
* A router run on this database costs about 10 minutes of pin access and
  then one or two whole-die iterations, however few nets it routes, so a
  repair round takes over 30 minutes on 8 threads.

Open: whether the 19 markers on the base's clock nets show in a router run on
the unchanged base, and whether the ECO's sign-off routing check, which holds
nets with a non-default rule to the LEF's spacing, passes with them; the 3
markers on ``net8677``; and the ECO's GDS, views and sign-off.
