cts-n8-r1: clock trees with the macros on the register tree
===========================================================

The current design at ``N_LANES`` = 8 was placed again (``make place``, WNS
+80.9 ps at SS with ideal clocks) and taken through ``make cts``. The trees
are built from BUFx12 with clock wires estimated on M5. core_clk is rooted at
its pin in the middle of the south edge and axi_clk at its pin on the north
edge.

.. image:: cts-n8-r1.png

Macro clock gates
-----------------

Each macro clock pin is driven by its own ICG inside ``sram_regfile`` or
``sram_store``. Left alone, the tree builder put the 28 gates on a tree of
their own, apart from the 6,303 flops:

::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 28 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 6303 sinks.

On a trial tree of the earlier placement this clocked the macros at 333 to
368 ps, against 255 to 296 ps at the crossing flops. Detaching the macro pins
alone does not help, because the gate itself is still taken as a macro sink.
``flow/pre_cts.tcl`` therefore detaches the gates' clock pins, and
``flow/post_cts.tcl`` hangs each gate on the nearest leaf of the register
tree. On a leaf, the ICGx1 from the RTL drove the 25 fF macro pin with 280 ps
of slew and clocked the macros 160 ps after the flops, which would have
cost the regfile read paths that much and flooded the macro inputs with hold
buffers. The gates are now sized up to ICGx8DC before the tree is built, and
each one is moved up the tree to the level whose arrival plus the gate's own
delay comes closest to the flops' mean.

====================================== =========== ===========
Macro clock pins, SS, placement RC     Mean        Worst slew
====================================== =========== ===========
own macro tree (stock)                 about 340   not read
ICGx1 on the nearest leaf              414.4 ps    280.1 ps
ICGx8DC on the nearest leaf            302.6 ps    59.4 ps
ICGx8DC moved up the tree (this run)   273.9 ps    not read
core_clk flops, mean                   255.1 ps
====================================== =========== ===========

axi_clk against core_clk
------------------------

The axi_clk tree has only 131 flops, so it clocked its crossing registers
136 ps before the core side. ``post_cts.tcl`` chains BUFx12 at the axi_clk
root until the mean arrivals differ by less than half a buffer:

::

  post_cts: axi_clk 0 buffers, crossing skew 145.0 ps
  post_cts: axi_clk 1 buffers, crossing skew 127.9 ps
  ...
  post_cts: axi_clk 6 buffers, crossing skew 10.6 ps

``scripts/clock_skew.tcl`` measures the skew in its own session at SS. It
refuses the tree before matching (``make check-clock-skew-fails``) and passes
the matched one:

::

  clock_skew: axi_clk against core_clk -135.8 ps at SS, limit 30 ps
  FAIL: the crossing skew exceeds 30.0 ps
  PASS: clock_skew refused the unmatched tree

  clock_skew: core_clk  112 crossing registers, arrival mean  263.4 ps, from  240.9 to  294.8 ps
  clock_skew: axi_clk    90 crossing registers, arrival mean  253.8 ps, from  246.3 to  261.8 ps
  clock_skew: axi_clk against core_clk -9.7 ps at SS, limit 30 ps
  PASS: crossing skew within 30.0 ps

Repair
------

The first run of the stage stopped in ``repair_timing`` with
``[ERROR EST-0104] inconsistent parasitics state``, because the gates and
the chain were edited in the database after the last estimate. The
parasitics are now estimated again after the constraints are read for the
last time. The same run showed ``ODB-0383`` for the chain buffers, which had
been marked don't-touch before ``global_connect`` and so had no supplies;
they are now connected first.

After the tree, the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the mean register arrival, and the
timing is repaired at SS and FF with a 20 ps hold margin. Setup needed no
repair. Hold repair found 5,049 endpoints, nearly all of them scan inputs fed
straight from the neighbouring flop of the chain, and inserted 6,695 BUFx2
(counted in the database), which took the utilization from 56.2% to 59.3%.
``RSZ-0064`` reports that a few endpoints stay inside the margin.

========================== =========== ===========
Figure                     Placement   Clock tree
========================== =========== ===========
instances                  46,845      54,696
setup WNS, SS              +80.9 ps    +42.2 ps
setup TNS, SS              0           0
hold WNS, worst corner     -8.5 ps     +1.6 ps
crossing skew, SS          ideal       -9.7 ps
========================== =========== ===========

The worst setup paths are still the ``res_ready`` port paths into
``res_data``, now with propagated clocks. The worst hold endpoints are scan
inputs of the lane flush registers.

::

  u_result_merge.res_data[30]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1166.93 1124.72   42.21 (MET)
  g_lane[3].u_lane.flush_data[30]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  168.22  169.86    1.64 (MET)

The stock report of the stage (``4_cts_final.rpt``) is written before
``post_cts.tcl`` and shows -108 ps against the ideal port budgets, so the
figures above come from a separate session on the saved database with
placement parasitics at both corners.
