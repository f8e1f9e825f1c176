route-n8-r6: the base with the mended register block, routed, closure routing round not converged
===================================================================================================

``make views`` in a fresh clone at commit ``cea9a63``, with ``build/`` an
empty folder and 8 threads, built the base with the mend of ``axi_regs``
(``runs/core-reset-order.rst``). The flow settings, constraints and grid are
those of ``signoff-r8``. The run was stopped in its closure stage, so this
build has no GDS, views or sign-off.

======== ====== ========= ====== ============ ====== ====== ======= =========
Stage    synth  floorplan place  place checks cts    grt    route   closure
======== ====== ========= ====== ============ ====== ====== ======= =========
minutes  2.8    3.1       12.1   1.9          11.5   13.9   81.2    stopped
======== ====== ========= ====== ============ ====== ====== ======= =========

Global routing ended with no overflow (``Total 2882683 598150 20.75%
0 / 0 / 0``), and detailed routing with no marker
(``Number of violations = 0``). The crossing skew check passed after the
clock tree (axi_clk against core_clk -2.3 ps at SS).

The closure's timing on the extracted routed design, and after its 16 swaps:

::

  closure: before repair
  worst slack max -8.8
  tns max -67.0
  closure: after the swaps
  worst slack max 17.8
  worst slack min 13.3
  closure: 0 cells added, 16 resized, 0 moved, 3 nets to reroute, 1.9 minutes

The 3 nets to reroute grew to 46 in the routing round, whose first round
left 114 markers (M1 and M2 metal spacing), 108 of them on nets that the
round did not route:

::

  eco_route: round 0 ends with 114 markers
  eco_route: 108 markers lie only on nets that this stage did not route
  eco_route: repair round 1: 11 nets of 114 markers routed again

The repair round reached 510 markers in its first iterations and was
stopped there, at the end of the session's time. ``signoff-r8`` needed no
routing round (7 swaps, none moved a pin). Not diagnosed: why the router
marks wires of nets that the round kept, beside the 16 resized cells. No
layout picture was made of this build.

The power and drop study of ``runs/grid-r2.rst`` ran on this build's
routed database before its closure stage.

The repair's cause was found afterwards: matching footprints only, the
in-place repair also sized one cell up, whose pins moved, and that sent
nets to the routing round. With the repair held to threshold-voltage swaps
(commit ``97c70c6``) the same routed database closed with 17 swaps and no
net to reroute (``runs/signoff-r9.rst``).
