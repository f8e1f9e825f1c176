freeze: RTL freeze and the frozen outline
=========================================

The RTL was frozen at commit ``041d8e7``, after the first pass through the
clock tree and global route. The outline, which the flow had computed for
every run from the synthesized cell area, was fixed from the cell and macro
area of the routed design instead, so that the final layout sits at the
specification's 56% utilization rather than above it.

``flow/scripts/freeze_outline.tcl`` read the global route database of
``grt-n8-r1`` (54,836 instances, fill not yet inserted):

::

  freeze_outline: cells 6716.7 um2, macros 6581.0 um2, core 182.358 x 130.410 um, die 184.518 x 132.570 um (24461.6 um2)

============================ ===================== =====================
Figure                       Before the freeze     Frozen
============================ ===================== =====================
core                         177.012 x 126.630 um  182.358 x 130.410 um
core area                    22,415 um2            23,781 um2
die area                     not recorded          24,462 um2
utilization of grt-n8-r1     59.3%                 55.9%
============================ ===================== =====================

The frozen outline is written to ``flow/outline.mk`` with a line that names its
generator, and the floorplan check now holds the placed core to it. The hold
repair of the next run uses delay cells (``hold-cells.rst``), which take less
area than the BUFx2 chains counted here, so its utilization will fall a little
below 56%.

Not run at the time of this record: a placement on the frozen outline.
