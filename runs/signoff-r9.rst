signoff-r9: the mended base rebuilt from an empty build folder, SIGNOFF OPEN on the full-load drop
==================================================================================================

This is the base's part of one ``make signoff RECORD=1`` at commit
``f050924``, whose ECO part is ``eco-r10``. It ran in a fresh clone with no
local changes, on a newly provisioned machine, beside the locked limits,
with ``build/`` a new link to an empty folder under ``/var/cache`` and 8
threads. Every stage ran, from synthesis to GDS, views, sign-off,
typical-corner power, the whole workload's power, own checks and worst
paths. The design is the base with the register block mended
(``runs/core-reset-order.rst``), power and drop judged at full load
(``runs/grid-r2.rst``), and the closure stage's in-place repair held to
threshold-voltage swaps (commit ``97c70c6``).

Stage times, from the stage script's lines (the run started at 16:32:20):

======== ====== ========= ====== ============ ====== ====== ======= ======= ====== ======
Stage    synth  floorplan place  place checks cts    grt    route   closure gds    views
======== ====== ========= ====== ============ ====== ====== ======= ======= ====== ======
minutes  1.4    1.4       6.0    0.9          4.0    5.8    42.2    1.4     4.3    2.4
======== ====== ========= ====== ============ ====== ====== ======= ======= ====== ======

This machine ran the flow in about half the time of ``signoff-r8``'s
(route 42.2 minutes against 128.3). The base's sign-off verdict came at
17:53:54, 1 h 22 min after the start.

Synthesis mapped 42,305 cells (43,409 in ``signoff-r8``; only the register
block's RTL changed, and ABC's mapping of the whole design moved with it).
Global routing ended with no overflow (``Total 2882683 598150 20.75%
0 / 0 / 0``), and detailed routing with no marker (``Number of violations =
0``), as in ``route-n8-r6`` at ``cea9a63``, whose flow inputs are the same.
The crossing skew step put 6 buffers on ``axi_clk`` (26.4 ps with 5, 3.0 ps
with 6), and the crossing skew check read -2.3 ps after the tree.

Closure
-------

In ``route-n8-r6`` the in-place repair, matching footprints only, also
sized one cell up; its pins moved, so 3 nets went to a routing round that
grew to 46 nets and did not converge. With ``-sequence vt_swap`` the repair
only swaps threshold voltages, which keeps every pin in place:

::

  closure: before repair
  worst slack max -8.8
  worst slack min 13.3
  closure: after the swaps
  worst slack max 15.0
  worst slack min 13.3
  tns max 0.0
  closure: 0 nets with a routing marker
  closure: 0 cells added, 17 resized, 0 moved, 0 nets to reroute, 0.8 minutes
  apply_swaps: 17 cells swapped

The closure's slack is from its own extraction; sign-off's is below.

Sign-off
--------

::

  SIGNOFF OPEN porphyry (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed except ``ir``, whose two items are the listed miss
``porphyry:ir`` of ``signoff/pending``:

::

  FAIL  ir  drop/VDD: 2.8186 % (at most 2), 17.8 mV at g_lane[7].u_lane.u_regfile.u_macro (179.236, 18.048)
            drop/VSS: 2.7551 % (at most 2), 17.4 mV at g_lane[6].u_lane.u_regfile.u_macro (156.436, 17.664)
  PASS  power  total: 38.67 mW on the run test=workload, mode func, corner SS

The drop equals that of ``grid-r2`` on the routed database before closure.
Power and drop are at SS over the 302-cycle full-load window (4352.5 to
4654.5 ns of the workload run): 38.67 mW, of which 20.18 mW in the 20
macros, 6.06 mW in the clock network and 3.56 mW leakage (estimates, on
the macros' typical-only views).

================================ ============================== ==============================
Figure                           SS                             TT / FF
================================ ============================== ==============================
setup, functional                +30.4 ps                       +132.4 / +181.9 ps
hold, functional                 +36.7 ps                       +25.5 / +13.3 ps
hold, shift                      +36.9 ps                       +25.6 / +13.3 ps
power, full load                 38.67 mW                       41.53 mW at TT
static drop, full load           VDD 2.82%, VSS 2.76%           VDD 2.32%, VSS 2.28% at TT
power, whole workload            28.06 mW (12.31 mW in macros)  not run
================================ ============================== ==============================

The TT figures are ``make power-typical``, the whole workload's
``make power-workload`` (``--only power``, 14,922 ns from 2090.5 ns).
Other figures: clock skew 39.8 ps, port-register skew 19.4 ps; 0 router
markers; no DRC marker outside the 19 rules that stock blocks break
(43,140 such markers in 54 of 266 windows, not judged); LVS traced with no
open or short; wire 350,540 um and 545,276 vias; utilization 55.6%;
coverage 98.1% of lines and 98.1% of branches; mutants 28 of 30 and 20 of
20 in control logic, with survivors 2 (the rate clear on ``last``) and 22
(the copy read enable of lane 7 stuck at 1). ``record`` wrote
``runs/signoff.csv``: against ``signoff-r8`` it adds the full-load and
workload windows and changes power (26.46 to 38.67 mW, full load against
the whole workload), setup (+28.2 to +30.4 ps), hold (+11.5 to +13.3 ps),
cell area (6,545.17 to 6,498.41 um2), synthesized cells and wire.

Own checks
----------

::

  PASS scan_shift: 8 chains shift their pattern through, longest 901 stages
  PASS four_state: no unknown control output in 747 cycles after release
  FAIL targets: 1 of 3 missed (utilization 55.6%, SLVT 15.2%, 51887 instances)
  FAIL macro_power: 8 macros over budget in estimates from typical-only views, worst per stream: workload regfile 1.44 mW, store 0.48 mW; all-distinct regfile 6.13 mW, store 0.13 mW
  clock_skew: axi_clk against core_clk +9.4 ps at SS, limit 30 ps
  PASS: crossing skew within 30.0 ps

The two failures are listed misses of ``signoff/pending``. The instance
count is 51,887 with taps and macros (63,776 fill and decap cells not
counted), 7,112 of them SLVT.

Worst paths
-----------

``make worst-paths`` printed the ten worst setup and hold paths of each mode
and corner. The worst setup paths at SS now run from the input
``res_ready`` to the result register, each with one OA211x2 of about
100 ps and 93 ps of wire:

::

  worst_paths: func SS setup, 22 paths
      30.4  res_ready  u_result_merge.res_data[12]$_SDFFE_PP0P_/D  100.3 ps in OA211x2_ASAP7_75t_SL _49620_/Y, wires 93.4 ps
      30.7  res_ready  u_result_merge.res_data[4]$_SDFFE_PP0P_/D   106.8 ps in OA211x2_ASAP7_75t_L _49683_/Y, wires 93.3 ps
      30.8  res_ready  u_result_merge.res_data[3]$_SDFFE_PP0P_/D   106.5 ps in OA211x2_ASAP7_75t_L _49690_/Y, wires 93.3 ps
  worst_paths: func FF hold, 20 paths
      13.3  u_version_manager.store_dirty[0][592]$_SDFFCE_PN0P_/QN  u_axi_regs.u_core.acknowledge_data[27]$_SDFFE_PP0P_/SI  5.1 ps in wire
      16.0  u_version_manager.u_copy.lane_copy_write_address[6]$_SDFFE_PP0P_/QN  g_lane[1].u_lane.u_regfile.u_macro/waddr_in[6]  14.0 ps in AND2x2_ASAP7_75t_L _76095_/Y
      16.3  g_lane[2].u_lane.u_intake.capture_data[9]$_SDFFE_PP0P_/QN  g_lane[2].u_lane.u_regfile.u_macro/raddr_in[0]  22.4 ps in BUFx2_ASAP7_75t_L place8045/Y

Picture
-------

``runs/signoff-r9.png`` is ``make picture PICTURE=closure`` on this build:
the store band of six columns along the north edge, the spine, and the
lane band with eight regfiles along the south edge.
