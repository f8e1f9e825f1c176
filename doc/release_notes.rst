Porphyry-CRE release notes
==========================

Changes after release 1.2
-------------------------

These changes are not released. One ``make signoff RECORD=1`` at
``676cc0a``, in a build folder that was started empty on a newly
provisioned machine and built with the flow of ``1d88957``, whose layout
files ``676cc0a`` keeps, ran both revisions through sign-off (runs
``signoff-r11`` and ``eco-r12``), and both verdicts are ``SIGNOFF OPEN``:
every check passes but the static drop at full load, which is listed open.
The release bars allow nothing open, so no release run was made.

1. The register block's access state machine lets a write whose address
   arrives behind a read that a core reset holds off be taken first, so a
   ``SCRATCH`` write is answered during the reset and a core-side write is
   served before the read after the release (``rtl/axi_regs.sv``,
   ``eco/rtl.patch``). The ``core_reset`` bench run checks it. The ECO's
   netlist script follows the mend: its ``core_side`` term covers the
   write that a held-off read gives way to.
2. Power and static drop are judged at full load, over the workload's
   longest stretch in which every lane accepts a bin in every cycle
   (302 cycles). The base draws 38.67 mW there at SS and the ECO
   38.72 mW (28.06 mW and 28.10 mW over the whole workload), and the
   drop at SS is 2.82% on VDD and 2.76% on VSS in the base and in the
   ECO, against 2%: an open item in ``signoff/pending``
   (``runs/grid-r2.rst``).
3. The ECO's sign-off runs the four-state simulation on its patched RTL,
   with ``FREEZE`` written and the frozen group streamed (passed, 1,095
   cycles).
4. The closure stage's in-place repair only swaps threshold voltages, so no
   pin moves and no net goes to a routing round.
5. The ECO adds 149 cells (141 in release 1.2): the ``core_side``
   term above and a buffer among the lanes for each FREEZE group bit.
6. The interface and specification state twelve more rules of lanes,
   commands, resets and the register block.
7. Each M8 rail over the rows is drawn over the M8 pads of the supply
   stacks at its ends (``flow/pdn_straps.tcl``). Where a strap crossed the
   end of a row, the pad reached 39 nm past the rail's end, and the GDS
   broke M8.L.1 (40 nm feature length) at 176 edges on the 88 VDD rails
   that end at x = 12.69 um, west of the first store column. Sign-off's
   deck reads 54 of the die's 266 windows, and its default draw left those
   rows out. Release 1.2 has the same 176 short edges: its floorplan,
   rebuilt at ``b649b79``, breaks the rule at the same places
   (``runs/edges-r1.rst``).
8. A new own check, ``make edge-rules``, measures over the whole die of
   the GDS the feature length of M8 and M9 and the spacing at short edges
   (tip to side, tip to tip) of the ASAP7 design rule manual on M1, M2,
   M3, M8 and M9, which the deck does not flag where one of the edges is
   long. M2, M8 and M9 are clean. M3 has three tip-to-side gaps of 20 and
   24 nm against 25 nm, where signal wires meet supply stack pads, and M1
   13,346 gaps at the router's V1 pads on the cells' pins and between the
   cells' own M1; both are listed open. The same rules on the supply
   grid's M8 and M9 run in CI on the placed design.

============ ====================================================================
Revision     State at ``676cc0a``
============ ====================================================================
base         ``SIGNOFF OPEN`` (``signoff-r11``): setup at SS +30.4 ps, hold at FF
             +13.3 ps in both modes; drop at full load 2.82% and 2.76%, open;
             edge rules: 3 gaps on M3 and 13,346 on M1, open
freeze ECO   ``SIGNOFF OPEN`` (``eco-r12``): setup at SS +4.3 ps, hold at FF
             +6.5 ps in both modes; drop at full load 2.82% and 2.76%, open;
             edge rules: 3 gaps on M3 and 13,376 on M1, open
============ ====================================================================

Release 1.2
-----------

Release 1.2 is the block ``porphyry`` in the same two revisions, with the
design of release 1.1. It describes commit ``b649b79``; the commits after it
change only run records and documents. At that commit one ``make signoff
RECORD=1`` in a fresh clone, with an empty build folder on a newly
provisioned machine, rebuilt the base from its RTL to GDS and views
(``signoff-r8``) and the freeze ECO from the base's routed database of the
same run (``eco-r9``), and signed off both; ``signoff run --release`` then
passed on both revisions of that build (``runs/release-r5.rst``). Every
recorded figure equalled its record: the base's those of release 1.0 and
1.1, the ECO's those of release 1.1 (``eco-r8``).

============ ================================ =================================================
Revision     Content                          Sign-off
============ ================================ =================================================
base         the block as specified           ``SIGNOFF PASS``, 28 checks, in run
                                              ``signoff-r8``; release bars ``SIGNOFF PASS``,
                                              29 checks (``release-r5``): setup at SS
                                              +28.2 ps, hold at FF +14.8 ps (functional) and
                                              +11.5 ps (shift)
freeze ECO   the base with the ``FREEZE``     ``SIGNOFF PASS``, 28 checks, in run ``eco-r9``;
             register at 0x020 and the lane   release bars ``SIGNOFF PASS``, 29 checks
             gating (``eco/rtl.patch``)       (``release-r5``): setup at SS +29.0 ps, hold at
                                              FF +14.9 ps in both modes; 141 cells added and
                                              none moved on
                                              the routed base, equivalent to the
                                              resynthesized patched RTL, the base's ports,
                                              pins, outline, clock tree and top straps
                                              unchanged
============ ================================ =================================================

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Utilization: 55.8% of the core in the base and 55.9% in the ECO, under
   the 56% for which the frozen outline was computed (``signoff/pending``).
   The own targets check fails on it in both revisions.
2. Macro power on the all-distinct context stream: 6.13 mW a regfile as
   built in both revisions, 6.12 mW at best, against 3.0 mW, an estimate on
   the typical-only macro views (``signoff/pending``,
   ``runs/macro-power.rst``).
3. The ECO's sign-off reports ``lock`` as not applicable, because it runs in
   the patched copy, beside which there is no lock; it includes the same
   locked limits, and the base's sign-off compared the lock.
4. Every figure of timing at SS and FF, power and IR drop that involves the
   macros rests on their single typical Liberty view and is an estimate.
5. The verification's known weaknesses, among them the surviving mutants of
   each revision and the untested first bin offered while a ``FREEZE`` write
   waits, are listed in ``doc/verification.rst``.

Two items open in release 1.1 are closed in release 1.2: the ECO is now
built by one ``make signoff`` from an empty build folder at its own commit,
on the base of the same run, and the base's release bars have a recorded
verdict at the release's commit.

Release 1.1
-----------

Release 1.1 is the block ``porphyry`` in the same two revisions. It
describes commit ``c37d7a9``; the commits after it change only run records
and documents. The base is that of release 1.0: its RTL, constraints, flow
settings and sign-off configuration are unchanged, and its build is that of
run ``signoff-r7``. The freeze ECO differs from release 1.0 in its netlist
script alone (commit ``2fe4583``): the decode of the active lanes, which
holds a ``FREEZE`` write until the lanes are idle, reads the lanes' state
flops' ``QN`` beside them instead of the base's inverters at the register
block. Its ECO was rebuilt on the base's routed database of ``signoff-r7``
(run ``eco-r8``), with the same 141 cells added and none moved.

``signoff run --release`` passed on the freeze ECO (``runs/release-r4.rst``):
``SIGNOFF PASS porphyry_eco: 29 passed``, comparing its 17 recorded
figures. On the base, the release run at ``c37d7a9`` ended with exit status
0, but its log was lost with the machine before its verdict was read, so it
is not counted; the base's release bars rest on release 1.0's run
``release-r3`` (``SIGNOFF PASS porphyry: 29 passed``) on the same design and
build.

============ ================================ =================================================
Revision     Content                          Sign-off
============ ================================ =================================================
base         the block as specified           ``SIGNOFF PASS``, 28 checks, in run
                                              ``signoff-r7``: setup at SS +28.2 ps, hold at FF
                                              +14.8 ps (functional) and +11.5 ps (shift)
freeze ECO   the base with the ``FREEZE``     ``SIGNOFF PASS``, 28 checks, in run ``eco-r8``:
             register at 0x020 and the lane   setup at SS +29.0 ps (+0.3 ps in release 1.0),
             gating (``eco/rtl.patch``)       hold at FF +14.9 ps in both modes; 141 cells
                                              added and none moved on the routed base,
                                              equivalent to the resynthesized patched RTL,
                                              the base's ports, pins, outline, clock tree and
                                              top straps unchanged
============ ================================ =================================================

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Utilization: 55.8% of the core in the base and 55.9% in the ECO, under
   the 56% for which the frozen outline was computed (``signoff/pending``).
   The own targets check fails on it in both revisions.
2. Macro power on the all-distinct context stream: 6.13 mW a regfile as
   built in both revisions, 6.12 mW at best, against 3.0 mW, an estimate on
   the typical-only macro views (``signoff/pending``,
   ``runs/macro-power.rst``); ``make eco-macro-power`` gives the ECO the
   base's figures on both streams.
3. The ECO of ``eco-r8`` was built on the base's routed database of the
   clean rebuild at ``77ba65b``, not by one ``make signoff`` from an empty
   build folder at ``c37d7a9``; the base's design inputs are the same.
4. The ECO's sign-off reports ``lock`` as not applicable, because it runs in
   the patched copy, beside which there is no lock; it includes the same
   locked limits, and the base's sign-off compared the lock.
5. Every figure of timing at SS and FF, power and IR drop that involves the
   macros rests on their single typical Liberty view and is an estimate.
6. The verification's known weaknesses, among them the surviving mutants of
   each revision and the untested first bin offered while a ``FREEZE`` write
   waits, are listed in ``doc/verification.rst``.
7. The base's release run at ``c37d7a9`` has no recorded verdict (its log
   was lost with the machine, ``runs/release-r4.rst``); the base's release
   bars rest on release 1.0's run ``release-r3``.

Three items open in release 1.0 are closed in release 1.1: the ECO's setup
margin (+0.3 ps, now +29.0 ps), the crossing skew and macro power checks
that ran on the base only (both now run on the ECO too; its skew is
+5.5 ps), and CI's time (19.0 minutes at commit ``e74a462``, within the 20
aimed at).

Release 1.0
-----------

Release 1.0 is the block ``porphyry`` in two revisions, built by
``make signoff`` from one checkout of this repository: the base, and the
freeze ECO made on the base's routed database. It describes commit
``77ba65b``, at which one ``make signoff RECORD=1`` in a fresh clone, with
an empty build folder, rebuilt the base from its RTL and the ECO from the
base's routed database and signed off both (runs ``signoff-r7`` and
``eco-r7``), and at which ``signoff run --release`` on each passed the
release bars: ``SIGNOFF PASS porphyry: 29 passed`` and ``SIGNOFF PASS
porphyry_eco: 29 passed``, each comparing its 17 recorded figures
(``runs/release-r3.rst``).

The RTL, constraints, flow settings, ECO patches and sign-off configuration
of ``77ba65b`` are those of ``a0e9565``, where the same release bars first
passed (``runs/release-r2.rst``) on a build whose base stages up to routing
came from the clean rebuild at ``8a51d42``; every recorded figure of the two
builds is equal.

Revisions
~~~~~~~~~

============ ================================ =================================================
Revision     Content                          Sign-off
============ ================================ =================================================
base         the block as specified           ``SIGNOFF PASS``, 28 checks, in run
                                              ``signoff-r7`` (figures byte for byte those of
                                              ``signoff-r5`` and ``signoff-r6``)
freeze ECO   the base with the ``FREEZE``     ``SIGNOFF PASS``, 28 checks, in run ``eco-r7``:
             register at 0x020 and the lane   141 cells added and none moved on the routed
             gating (``eco/rtl.patch``)       base, equivalent to the resynthesized patched
                                              RTL, the base's ports, pins, outline, clock tree
                                              and top straps unchanged
============ ================================ =================================================

The hand-off views of each revision (GDS, LEF, Liberty and SPEF for SS, TT
and FF, netlist, SDC by mode) are built by ``make views``, and
``doc/integration.rst`` describes them.

Open items
~~~~~~~~~~

Each item is listed in ``signoff/pending`` or in the run record named.

1. Utilization: 55.8% of the core in the base and 55.9% in the ECO, under
   the 56% for which the frozen outline was computed (``signoff/pending``).
   The own targets check fails on it in both revisions.
2. Macro power on the all-distinct context stream: 6.12 mW a regfile at best
   against 3.0 mW, an estimate on the typical-only macro views
   (``signoff/pending``, ``runs/macro-power.rst``). The macro power check was
   not run on the ECO.
3. The ECO's setup slack at SS is +0.3 ps, on its lanes-active decode into
   the base's ``u_context_init`` decode (``runs/eco-r5.rst``): signed off,
   but the thinnest margin of either revision. A decode from the lanes'
   ``QN`` that no longer loads the base's inverter ``_45760_`` is the
   change expected to restore margin (not measured); a stronger OR4 made
   it worse.
4. The scan shift check of ``eco-r5`` failed the ECO's chain 4 because the
   check did not take the ECO's SDFHx4 flops for scan flops. Commit
   ``28c4e9e`` fixes the check; the ECO rebuilt by ``make eco-signoff`` at
   commit ``3d7892f`` passed it and repeated every recorded figure of
   ``eco-r5`` (``runs/eco-r6.rst``); the whole ``make signoff`` at
   ``77ba65b`` passed it too (``runs/eco-r7.rst``).
5. The ECO's sign-off reports ``lock`` as not applicable, because it runs in
   the patched copy, beside which there is no lock; it includes the same
   locked limits, and the base's sign-off in the same command compared the
   lock.
6. The core_clk to axi_clk skew check and the macro power check ran on the
   base only; the ECO keeps the base's clock tree.
7. Every figure of timing at SS and FF, power and IR drop that involves the
   macros rests on their single typical Liberty view and is an estimate.
8. The verification's known weaknesses, among them the surviving mutants of
   each revision and the untested first bin offered while a ``FREEZE`` write
   waits, are listed in ``doc/verification.rst``.
9. CI (``make ci``) took 20.9 minutes at commit ``c0d4a43`` against the 20
   aimed at.
