place-n6-r1: first trial placement
==================================

The first full-size synthesis at ``N_LANES`` = 6 was taken through the
designed floorplan, the scan swap and stitch, and global placement at
1.0 GHz, with ideal clocks and placement parasitics at SS.

.. image:: place-n6-r1.png

Synthesis gave 33,814 cells (10,218 um2 of which 6,019 um2 are the 18
macros) and 5,411 flops. The outline script sized the core to 164.75 x
117.72 um (1.400:1) for 56% utilization, and the bands came out at 35.6 um
for the lanes, 36.0 um for the spine and 45.2 um for the stores. The placed
design holds 36,790 instances, 4,348 of them taps.

========================== ===========
Figure                     Value
========================== ===========
setup WNS, SS (func)       +123.3 ps
setup TNS, SS              0
hold WNS, FF, before repair -9.1 ps
utilization                56.3%
scan chains                7 x 754 to 755 on core_clk, 1 x 131 on axi_clk
========================== ===========

The worst setup paths are port paths: ``res_ready`` (450 ps budget) through
the result merge's take logic to ``res_data``, and the version manager's
hold decision. None is on the update loop.

::

  u_result_merge.res_data[10]$_SDFFE_PP0P_/D   946.04  822.77  123.26 (MET)
  u_version_manager.lane_hold[0]$_SDFFE_PP0P_/D 946.83  819.59  127.24 (MET)

The first run of the placement checks failed: 3,890 supply pins of the tap
and filler-free rows were not connected, and the reset synchronizers' first
stages were reported as unconstrained. A ``global_connect`` after detailed
placement and an input delay of 0 on the raw resets (beside their
``set_max_delay`` bound) fixed both. The run also showed that ``fwd_sel`` lost
its name when the global placer removed the synthesis buffer that carried
it, so the four ECO nets are now marked don't-touch before global placement
(``flow/keep_eco_nets.tcl``).

Not run: clock tree, routing and anything after. The hold figure is before
any hold repair.
