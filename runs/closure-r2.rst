closure-r2: repair on the routed database (stopped)
===================================================

After ``signoff-r2``, a repair stage on the routed database of
``route-n8-r2`` was tried, as an OpenROAD script run through the flow's
``run`` target on 4 threads: extract the routed wires with OpenRCX, take out
the fillers, start an incremental global route, buffer the six ``scan_out``
ports, run ``repair_design`` with a 10% slew margin and ``repair_timing`` for
setup and hold, legalize only the new and resized cells, destroy the wires of
every net whose pins changed or moved, end the incremental global route, run
``detailed_route`` and fill again.

The extraction agreed with sign-off's. The repair itself was small:

::

  worst slack max 9.1
  worst slack min 11.3
  place8364/A                           320.00  339.18  -19.18 (VIOLATED)
  [INFO RSZ-0034] Found 9 slew violations.
  [INFO RSZ-0038] Inserted 13 buffers in 9 nets.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  closure: 20 cells added, 44 nets to reroute

The detailed router did not keep the rest of the routing. In the first try
the incremental global route ran without the platform's routing layers, and
in the second, with them, the router still routed every net again from the
guides:

::

  [INFO DRT-0157] Number of guides:     478975
      Completing 40% with 0 violations.
      Completing 50% with 650194 violations.
      Completing 60% with 1049106 violations.

That is a full detailed route of about two hours with no sign that it would
converge faster than the first, so both tries were stopped. The two misses
that the stage was meant to mend are now handled where they arise. The scan
stitching keeps the buffer that the flow put on each ``scan_out`` port and
moves its input to the last flop of the chain, and repair after global route
aims 15% below the slew limit (``SLEW_MARGIN`` in ``flow/backend.mk``). Both
take effect from placement on, so they need a new run from placement.

Not done: the repair stage was not committed, and no sign-off ran on its
output.
