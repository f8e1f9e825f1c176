route-n8-r2: detailed route, GDS and the first full sign-off
============================================================

The global-route database of ``grt-n8-r2`` (flow inputs of commit
``3b809a8``) was routed in detail on 8 threads, filled, finished and streamed
to GDS, and then signed off in full (run ``signoff-r2``).

.. image:: route-n8-r2.png

Detailed routing took 2 h 8 min (14.5 h of CPU, 25.9 GB peak) and ran all
64 iterations, because six markers never cleared:

::

  [INFO DRT-0199]   Number of violations = 22142.
  [INFO DRT-0199]   Number of violations = 4545.
  [INFO DRT-0199]   Number of violations = 3954.
  [INFO DRT-0199]   Number of violations = 220.
  [INFO DRT-0199]   Number of violations = 37.
  ...
  [INFO DRT-0199]   Number of violations = 6.
  violation type: Metal Spacing
    srcs: inst:u_version_manager.g_level\[2\].u_entry.u_macro net:u_version_manager.g_level\[2\].u_best.read_data\[0\]
    bbox = (75.5040, 106.9440) - (75.5280, 106.9920) on Layer M4

There is one marker in each store column, at the same height. The floorplan
abutted ``entry[d]`` and ``best[d]``. The best store's lowest pin,
``rd_out[0]``, is 48 nm above its south edge, and the entry store's M4
obstruction below it is wide metal, for which the technology LEF's spacing
table asks 72 nm. No route can reach that pin cleanly, so the floorplan now
leaves 0.288 um between the two stores (``store_gap`` in
``flow/floorplan.tcl``). The outline is unchanged.

Antenna checks found no violation, and the tail of iterations
with six markers cost about 45 minutes.

========================= ==============
Figure                    route-n8-r2
========================= ==============
instances                 52,599
fill and decap cells      64,505
wire length               353,347 um
vias                      549,331
routing markers (flow)    6
flow IR drop, VDD / VSS   11.1 / 13.4 mV
crossing skew, SS         +5.6 ps
========================= ==============

The flow's own drop figures come from its default activity, and sign-off's
drop on the workload is lower (see ``signoff-r2``).
