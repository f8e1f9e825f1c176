signoff-r8: the base rebuilt from an empty build folder by one make signoff at b649b79
======================================================================================

This is the base's part of one ``make signoff RECORD=1`` at commit
``b649b79``, whose ECO part is ``eco-r9``. It ran in a fresh clone of the
repository with no local changes, on a newly provisioned machine, beside the
locked limits, with ``build/`` a new link to an empty folder under
``/var/cache`` and 8 threads. Every stage of the base ran, from synthesis to
GDS, views, sign-off, typical-corner power, own checks and worst paths; none
was taken from an earlier build. The base's design inputs are those of
``signoff-r7`` at ``77ba65b``; the commits between change the ECO's netlist
script, the ECO's own checks, make's grouping of checks and documents.

Stage times, from the dates of each stage's result files (the run started at
18:00:57):

======== ====== ========= ====== ====== ====== ======= ======= ====== ======
Stage    synth  floorplan place  cts    grt    route   closure gds    views
======== ====== ========= ====== ====== ====== ======= ======= ====== ======
minutes  2.3    2.9       14.6   9.4    15.2   128.3   3.9     4.9    4.9
======== ====== ========= ====== ====== ====== ======= ======= ====== ======

The sign-off took 23.7 minutes (1,423 s to its last check), beside the
ECO's routing round; its verdict came at 21:36, 3 h 36 min after the start.
The whole command, with the ECO's part (``eco-r9``), ended at 22:39, after
4 h 38 min, with status 2 only through the own checks' listed misses.

The closure made the same 7 swaps as ``signoff-r5`` and ``signoff-r7``, with
no routing marker:

::

  closure: 0 nets with a routing marker
  closure: 0 cells added, 7 resized, 0 moved, 0 nets to reroute, 2.4 minutes
  apply_swaps: 7 cells swapped

The clock tree's crossing skew step put 5 buffers on ``axi_clk`` (27.3 ps
with 4, 3.9 ps with 5), and the crossing skew check passed after the tree and
again on the final database (``PASS: crossing skew within 30.0 ps``).

Sign-off
--------

::

  SIGNOFF PASS porphyry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` ran and passed. ``record`` wrote ``runs/signoff.csv`` anew, and it
came out byte for byte as committed (``git status`` in the clone showed no
change), so the base's figures of ``signoff-r5``, ``signoff-r6`` and
``signoff-r7`` are repeated by this run: setup at SS/TT/FF
+28.2/+170.4/+234.1 ps; hold, functional, +39.2/+26.3/+14.8 ps; hold,
shift, +39.8/+22.6/+11.5 ps; power 26.46 mW at SS on the workload (28.92 mW
at TT, ``make power-typical``); static drop at SS VDD 1.41%, VSS 1.57%
(1.37% and 1.46% at TT); 0 router markers; no DRC marker outside the stock
rules (43,766 stock markers in 54 of 266 windows, not judged); wire
353,065 um and 551,335 vias; utilization 55.8%. The mutants were 28 of 30
and 19 of 20, with survivors 2 (the rate clear on ``last``), 23 (the copy
read enable of lane 7 stuck at 1) and 108 (the command mask loaded while
idle), as described in ``doc/verification.rst``.

Own checks
----------

::

  PASS scan_shift: 8 chains shift their pattern through, longest 901 stages
  PASS four_state: no unknown control output in 747 cycles after release
  FAIL targets: 1 of 3 missed (utilization 55.8%, SLVT 12.8%, 52783 instances)
  FAIL macro_power: 8 macros over budget in estimates from typical-only views, worst per stream: workload regfile 1.44 mW, store 0.48 mW; all-distinct regfile 6.13 mW, store 0.13 mW
  PASS: crossing skew within 30.0 ps
  FAIL own-checks: targets macro-power

The two failures are the listed misses of ``signoff/pending``, and they end
``make signoff-base`` with an error after the sign-off passed.

Worst paths
-----------

``make worst-paths`` printed the ten worst setup and hold paths of each
mode and corner (144 lines of path tables). They equal those of
``signoff-r5`` line for line, whose record gives them with their start, end
and the stage where the delay goes; the worst setup path at SS is still
``u_version_manager.command_opcode[1]`` to ``store_dirty[0][248]`` at
+28.2 ps, 100.1 ps of it in one AND3x1 and 190.9 ps in wires.

Picture
-------

``make picture PICTURE=route`` on this build wrote a picture byte for byte
equal to ``runs/route-n8-r5.png``, which therefore stands for this run.
