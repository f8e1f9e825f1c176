route-n8-r1: global and detailed routing
========================================

The clock tree of cts-n8-r1 was taken through ``make grt`` and into
``make route`` with the slow and fast corners, a 20 ps hold margin and
signal routing on M2 to M7. The picture shows the placement after the
repairs at global route.

.. image:: route-n8-r1.png

Global route
------------

Congestion was the expected risk, at the store channels and along the copy
bus in the spine. The first pass left some overflow, which three extra
iterations removed, and the final report shows no overflow on any layer and
M2 as the busiest layer at 38%:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              427848        164505           38.45%             0 /  0 /  0
  M3              534520        172107           32.20%             0 /  0 /  0
  M4              443122        114940           25.94%             0 /  0 /  0
  M5              474005         47548           10.03%             0 /  0 /  0
  M6              422531        102511           24.26%             0 /  0 /  0
  M7              387366          2578            0.67%             0 /  0 /  0
  Total          2689392        604189           22.47%             0 /  0 /  0

No congestion map is kept, because no tile overflows. With global route
parasitics, setup needed no repair (worst slack +34.0 ps at SS) and 146 hold
endpoints took 140 buffers. ASAP7 has no antenna rules and no diode cell, so
the antenna repair found nothing to do (``GRT-0246``).

The four ECO nets kept their names through routing. Before filler cells are
inserted, a 10 x 10 um window around the driver of each lane's ``fwd_sel``
is 31% to 46% free (30.5 to 45.8 um2 a lane), far more than the gates and
the flop that the ECO adds to a lane. The filler cells that now occupy those
sites must be removed before the ECO is placed.

Detailed route
--------------

Detailed routing runs on 8 threads from the saved global route. The first
pass left the usual ASAP7 profile of end-of-line keep-out and spacing
markers on M2 and M3. The second pass cleared most of them, and the third
changed little:

::

  [INFO DRT-0199]   Number of violations = 22956.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0   1777     66   2191      8     80      8     19      1     55     28     23
  eolKeepOut           0   6807      0    634      0    395      0     43      0     36      0     10
  [INFO DRT-0267] cpu time = 02:51:36, elapsed time = 00:23:12, memory = 15457.95 (MB), peak = 17001.14 (MB)
  [INFO DRT-0199]   Number of violations = 4957.
  [INFO DRT-0199]   Number of violations = 4428.

==================== ============ ============
Figure               Clock tree   Global route
==================== ============ ============
instances            54,696       54,836
setup WNS, SS        +42.2 ps     +34.0 ps
setup TNS, SS        0            0
hold WNS             +1.6 ps      +20.0 ps
overflow             not run      0
==================== ============ ============

The global route figures are the stage's own, with global route parasitics.
Its hold figure is the slack after repair against the 20 ps margin.

Not finished
------------

Each early pass of the detailed router takes about 20 to 23 minutes on 8
threads. The run was stopped in its fourth pass, at 4,428 markers, when the
process that had started it ended, so this database was never routed to the
end. Filler cells, the final report, the GDS, the views and sign-off were not
run on it.

The outline was then frozen from this run's global route (see
``freeze.rst``), so the next route starts from a new floorplan rather than
from this global route. A detailed route of this size needs about an hour and
a half on 8 threads, and must be started from a process that lives as long as
the route.
