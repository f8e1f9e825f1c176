eco-r11: the freeze ECO on the mended base at f1d3731, SIGNOFF OPEN on the full-load drop
=========================================================================================

This is the ECO's part of the ``make signoff RECORD=1`` at commit
``f1d3731`` whose base part is ``signoff-r10``, on the same machine and in
the same build folder as ``eco-r10``, 8 threads. The patched copy and its
synthesis were kept by their content stamps; the netlist change, routing
round, GDS, views and sign-off ran with the netlist script and routing round
of ``8f92269`` and ``f1d3731`` (``runs/eco-r10.rst``).

================ ======= ====== ======= ====== ========
ECO stage        netlist route  gds     views  sign-off
================ ======= ====== ======= ====== ========
minutes          0.2     79.5   3.6     2.4    about 10
================ ======= ====== ======= ====== ========

::

  eco: cells added 149, flops 21
  eco:   XOR2x1_ASAP7_75t_L        32
  eco:   BUFx4_ASAP7_75t_L          4
  eco:   AO32x1_ASAP7_75t_L         1
  eco:   NAND2x2_ASAP7_75t_L        2
  eco: largest legalizing move 5.94 um
  eco: 307 nets changed
  eco_route: guides cleared on 38322 nets, kept on 9063 nets beside the changes, 307 nets to route
  eco_route: round 0 ends with 18 markers
  eco_route: 16 markers lie only on nets that this stage did not route
  eco_route: repair round 1: 1 nets of 18 markers routed again
  eco_route: round 1 ends with 34 markers
  eco_route: repair round 2: 1 nets of 34 markers routed again
  eco_route: round 2 ends with 50 markers
  eco_route: repair round 3: 1 nets of 50 markers routed again
  eco_route: round 3 ends with 66 markers
  eco_route: 308 nets rerouted in 79.4 minutes

The new flop ``g_lane[2].u_lane.update_frozen`` was legalized at the same
place as in ``eco-r10``, under the kept M2 wire of
``clknet_leaf_509_core_clk`` (the two shorts of round 0). Its marker names
the new cell, so the repair rounds routed that clock leaf again. In the
database after round 1 the leaf has no M2 wire over the flop any more (read
from the wire of ``5_route_round1.odb``). Each later round's marker report
still lists the two shorts at their first coordinates, and lists the 16
markers of the base's clock trunks once more per round (18, 34, 50, 66), so
the stage ran all three repair rounds, 15 to 18 minutes each. Not
diagnosed: why the router's report repeats markers of earlier rounds.
Sign-off's routing and LVS checks on the final database find no short.

Sign-off
--------

::

  SIGNOFF OPEN porphyry_eco (not signed off): 27 passed; open: ir; not applicable: lock, antenna, rebuilt, levels, faults, record
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  fail drop/VDD: 2.8192 % (at most 2), 17.8 mV at g_lane[7].u_lane.u_regfile.u_macro (179.236, 18.048)
  fail drop/VSS: 2.756 % (at most 2), 17.4 mV at g_lane[6].u_lane.u_regfile.u_macro (156.436, 17.664)
  goals cells_added pass 149 (at most 150)
  goals cells_moved pass 0 (at most 400)

The drop is the listed miss ``porphyry_eco:ir``. The frozen-base check
passed (ports, pins, pin order, outline, clock tree, placement, M8 and M9
unchanged; 21 new clock sinks allowed by ``[frozen].except``).

================================ ============================== ==============================
Figure                           SS                             TT / FF
================================ ============================== ==============================
setup, functional                +4.3 ps                        +132.2 / +182.0 ps
hold, functional                 +28.4 ps                       +15.6 / +6.5 ps
hold, shift                      +28.4 ps                       +15.6 / +6.5 ps
power, full load                 38.72 mW (20.18 in macros)     not run
static drop, full load           VDD 2.82%, VSS 2.76%           not run
power, whole workload            28.10 mW                       not run
================================ ============================== ==============================

The whole workload's power is ``make eco-power-workload``. Other figures:
port-register skew 19.6 ps, 0 router markers in sign-off, wire 354,995 um
and 548,754 vias, utilization 55.7%, coverage 99.1% of lines and 98.3% of
branches, mutants 28 of 30 and 19 of 20 in control logic (survivors 2, 22
and 100, as in ``eco-r10``). ``record`` wrote ``runs/signoff_eco.csv``.

Own checks
----------

::

  PASS scan_shift: 8 chains shift their pattern through, longest 908 stages
  PASS four_state: no unknown control output in 1095 cycles after release
  FAIL targets: 1 of 3 missed (utilization 55.7%, SLVT 15.2%, 52036 instances)
  clock_skew: axi_clk against core_clk +8.9 ps at SS, limit 30 ps
  FAIL macro_power: 8 macros over budget in estimates from typical-only views, worst per stream: workload regfile 1.44 mW, store 0.48 mW; all-distinct regfile 6.13 mW, store 0.13 mW

The four-state simulation runs on the patched RTL with ``FREEZE`` written
and the frozen group streamed. The two failures are listed misses. The
chains are 904, 900, 903, 902, 908, 902, 905 and 131 stages long.

Worst paths
-----------

``make eco-worst-paths``. The worst setup path at SS runs from the core
reset flop to lane 1's ``store_we``, whose input the ECO gates with the
lane's frozen flag; the worst hold path at FF is a scan link from the new
flop ``update_frozen`` of lane 2:

::

  worst_paths: func SS setup, 22 paths
       4.3  u_core_reset.reset$_DFF_P_/QN  g_lane[1].u_lane.store_we$_SDFF_PP0_/D    104.7 ps in BUFx2_ASAP7_75t_L place7858/Y, wires 98.4 ps
      11.1  u_core_reset.reset$_DFF_P_/QN  g_lane[1].u_lane.write_body$_SDFF_PP0_/D  104.7 ps in BUFx2_ASAP7_75t_L place7858/Y, wires 96.7 ps
  worst_paths: func FF hold, 20 paths
       6.5  g_lane[2].u_lane.update_frozen$_DFF_P_/QN  g_lane[2].u_lane.flush_data[23]$_SDFFE_PP0P_/SI  0.8 ps in wire
      13.3  u_version_manager.store_dirty[0][592]$_SDFFCE_PN0P_/QN  u_axi_regs.u_core.acknowledge_data[27]$_SDFFE_PP0P_/SI  5.1 ps in wire

Picture
-------

``runs/eco-r11.png`` is ``make eco-picture`` on this build, with the 149
new cells marked.
