route-n8-r3: the store gap, routed clean
========================================

The whole flow from floorplan to GDS ran again with the 0.288 um gap between
each entry and best store (commit ``5819f52``; synthesis was kept), in the
build folder ``build/fp2`` while ``route-n8-r2`` was being signed off. It was
then signed off as ``signoff-r3``.

.. image:: route-n8-r3.png

Detailed routing ended clean after 37 iterations. The last marker was an M3
spacing between a signal and a VSS rail, which cleared in the last
iteration:

::

  22445. 4788. 4098. 211. 27. 14. 14. 1. 1. ... 1. 0.
  [INFO DRT-0267] cpu time = 11:50:23, elapsed time = 01:41:44, memory = 22431.28 (MB), peak = 25093.31 (MB)
  Total wire length = 353907 um.
  clock_skew: axi_clk against core_clk +14.8 ps at SS, limit 30 ps

========================= ============== ==============
Figure                    route-n8-r2    route-n8-r3
========================= ============== ==============
routing markers (flow)    6              0
detailed route            2 h 8 min      1 h 42 min
wire length               353,347 um     353,907 um
vias                      549,331        550,489
hold cells after the tree 4,415          4,490
global route overflow     0              0
crossing skew, SS         +5.6 ps        +14.8 ps
========================= ============== ==============

Floorplan, placement, clock tree and global route took 3, 15, 8 and 14
minutes on 8 threads. The scan outputs and the slew margin of commit
``1d483da`` are not in this run.
