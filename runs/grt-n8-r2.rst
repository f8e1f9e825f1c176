grt-n8-r2: the frozen outline through global route
==================================================

The first run on the frozen outline (commit ``3b809a8``): synthesis,
floorplan, placement, clock trees and global route, with the HB delay cells
allowed for hold repair from the clock tree on.

.. image:: grt-n8-r2.png

Hold repair after the tree found 4,877 endpoints and inserted 4,415 cells,
nearly all HB4xp67, against 6,695 BUFx2 in ``cts-n8-r1``. Global route again
left no overflow on any layer, at 20.9% total usage:

::

  [INFO RSZ-0046] Found 4877 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4415 hold buffers.
  clock_skew: axi_clk against core_clk -10.6 ps at SS, limit 30 ps
  Total          2888427        603364           20.89%             0 /  0 /  0
  [INFO RSZ-0098] No setup violations found
  worst slack max 2.01

======================= ============= =============
Figure                  grt-n8-r1     grt-n8-r2
======================= ============= =============
core                    177.01 x      182.36 x
                        126.63 um     130.41 um
instances               54,836        52,599
hold cells              6,835         4,503
utilization             59.3%         55.8%
setup WNS, SS           +34.0 ps      +2.0 ps
hold WNS, FF            +20.0 ps      +18.7 ps
overflow                0             0
crossing skew, SS       -9.7 ps       -10.6 ps
======================= ============= =============

The setup figure of this run is not comparable with the last one. Its worst
path runs from ``scan_en``, which the flow leaves free with a 500 ps budget so
that shift paths get hold repair, to the enable of a regfile clock gate. The
sign-off modes hold ``scan_en`` by case analysis, so that path is not timed in
``func`` and is timed at 10 ns in ``shift``. The flow's report did not list a
functional path below +20 ps.

Not run: detailed routing and everything after it, and sign-off timing on
this database.
