signoff-r11: the base with the M8 rails lengthened, from an empty build folder
==============================================================================

This is the base's part of one ``make signoff RECORD=1`` at commit
``676cc0a``, whose ECO part is ``eco-r12``, on a newly provisioned machine,
8 threads. The build folder was started empty on that machine, and every
stage of the base was built there from the flow of ``1d88957``, whose
layout files ``676cc0a`` keeps unchanged (it changes the own edge rules
and the documents):

- synthesis, floorplan and placement by ``make gds`` on the working tree of
  ``1d88957`` before it was committed, with the same content (the first
  floorplan of that build, with the grid script of ``5ab1a95``, was
  replaced before placement);
- clock tree to GDS and views by ``make signoff RECORD=1`` at ``1d88957``
  in a clone (clock tree 314 s, global route 548 s, detailed route 3,694 s,
  closure 106 s, GDS 287 s, views 158 s). Its base sign-off came out as
  below; its ECO part was stopped in the ECO's routing stage, and its own
  edge rules failed without reading the GDS (mended in ``44ac05e``);
- at ``676cc0a``, by the stage script's content stamps, every base stage
  was kept and the placed design's checks ran again (their inputs hold the
  edge rules); the sign-off, the own checks and the worst paths ran again,
  and the ECO was built from an empty ECO folder (``eco-r12``).

Between the two, a routing round for three M3 gaps (``44ac05e``,
``6bb23b1``) ran in another copy of the build folder and was stopped; the
folder of this run does not hold it (``runs/edges-r1.rst``).

Sign-off
--------

::

  PASS  routing      6 of 6 items passed, 428 s
  OPEN  ir           0 of 2 items passed, 758 s
        fail drop/VDD: 2.8186 % (at most 2), 17.8 mV at g_lane[7].u_lane.u_regfile.u_macro (179.236, 18.048)
        fail drop/VSS: 2.7551 % (at most 2), 17.4 mV at g_lane[6].u_lane.u_regfile.u_macro (156.436, 17.664)
  PASS  drc          3 of 3 items passed, 827 s
        note: the deck ran on 54 of the die's 266 windows; --seed draws others
        note: 43140 markers lie in 19 rules that stock blocks break too, and are not judged
  SIGNOFF OPEN porphyry (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of ``signoff-r9`` and ``signoff-r10``, and
``record`` wrote ``runs/signoff.csv`` byte for byte as before: setup at
SS/TT/FF +30.4/+132.4/+181.9 ps, hold +36.7/+25.5/+13.3 ps (functional) and
+36.9/+25.6/+13.3 ps (shift), 38.67 mW at full load with drop 2.82% (VDD)
and 2.76% (VSS) at SS, the listed miss; 41.53 mW and 2.32%/2.28% at TT
(``make power-typical``), 28.06 mW over the whole workload (``make
power-workload``); wire 350,540 um, utilization 55.6%. The grid's change
adds 39 nm to 88 M8 rails, which carry no signal. ``make worst-paths``
printed the same paths as ``signoff-r9``, and ``make picture
PICTURE=closure`` on this build wrote ``runs/signoff-r9.png`` byte for
byte.

``signoff run signoff/porphyry.toml --only drc --seed 5`` on the same GDS,
whose windows cover the first place of the M8.L.1 markers of ``5ab1a95``,
also passed (54 of 266 windows).

Own checks
----------

::

  PASS edge_rules: no break in build/porphyry/place/grid_shapes.txt
  PASS scan_shift: 8 chains shift their pattern through, longest 901 stages
  PASS four_state: no unknown control output in 747 cycles after release
  FAIL targets: 1 of 3 missed (utilization 55.6%, SLVT 15.2%, 51887 instances)
  FAIL macro_power: 8 macros over budget in estimates from typical-only views, worst per stream: workload regfile 1.44 mW, store 0.48 mW; all-distinct regfile 6.13 mW, store 0.13 mW
  FAIL edge_rules: 13349 breaks in build/porphyry/results/asap7/porphyry/base/6_final.gds
  clock_skew: axi_clk against core_clk +9.4 ps at SS, limit 30 ps
  PASS: crossing skew within 30.0 ps

The first line is the placed design's check of the grid's M8 and M9. The
edge rules on the final GDS find M2, M8 and M9 clean, 3 gaps on M3 and
13,346 on M1 (``runs/edges-r1.rst``). The three failures are listed misses
of ``signoff/pending``.
