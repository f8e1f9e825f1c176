eco-r4: sign-off of the ECO's first routing round, and the fixes it led to
==========================================================================

This run took the saved first routing round of ``eco-r3`` (commit
``4230304``, 22 router markers) through the rest of the ECO's flow by hand,
to learn which sign-off checks fail on it before the next full build. All
steps ran on the machine of ``signoff-r5``, beside the base of that run.

Steps
-----

1. The round's database was filled and its supplies connected, as the
   routing stage ends (``filler_placement``, ``global_connect``: 64,189 fill
   cells), and written as the ECO's final database.
2. ``signoff run signoff/porphyry_eco.toml --only routing,antenna`` and then
   ``--only frozen,placement`` on that database.
3. ``--only slack,electrical,clocks`` on it (8 jobs).
4. The stock flow's ``do-finish do-gds`` on it (``make eco-gds-stage`` with a
   scratch ``ECO_BUILD``), and then the ECO's whole sign-off without
   ``--record`` (6 jobs, 33 minutes).
5. A repair round resumed from the saved first round with the rule of
   commit ``151fcae`` (7 threads).
6. An OpenSTA session on the routed database with sign-off's SS parasitics,
   in which ten ECO cells were resized with ``replace_cell``.

Routing check
-------------

Sign-off's routing check holds nets with a non-default rule to the
technology LEF's spacing. It passed the 19 router markers between the
base's clock trunks and the supply rails, and failed only the three
end-of-line keep-outs between ``net8677`` and ``clknet_leaf_260_core_clk``:

::

  FAIL  routing      5 of 6 items passed, 698 s
          fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: clknet_leaf_260_core_clk and net8677 at 116.676 73.926 um, ...
          pass opens: 0 of 48725 signal nets open
          pass shorts: 0 shorts
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  figures: wire_length_um=3.5762e+05 vias=5.5483e+05 router_violations=3

So the 19 markers are the router's own double spacing of the clock's
non-default rule against rails that the base's wires already had; whether
the base's own router would show them again was not tried.

Whole sign-off of the first round
---------------------------------

::

  SIGNOFF FAIL porphyry_eco (not signed off): 24 passed; failed: design, routing, slack, electrical, record; not applicable: lock, antenna, rebuilt, levels, faults

Passed: placement, grid, size, structure, equiv (against the resynthesized
patched RTL), rtl, frozen (0 cells moved, 141 added, clock tree unchanged but
for the 21 listed flops), parasitics, corners, lvs, crossings, macros, power
(26.50 mW at SS), ir, coverage, exceptions, constrained, clocks, sdc, bench,
gatesim (24 runs on the final netlist), drc (no marker outside the 19 rules
that stock blocks break), mutants and goals (``cells_added`` 141,
``cells_moved`` 0). The failures and their causes:

========== ============================================================ ==========================================
Check      What failed                                                  Cause and fix
========== ============================================================ ==========================================
design     ``flow/config.mk`` named by ``design.json`` is missing       the patched copy lacked the file; commit
                                                                        ``a0e9565`` copies it
routing    3 end-of-line keep-outs, ``net8677`` against a clock leaf    the repair round kept the clock leaf's
                                                                        wire; see Repair round
electrical slew on 58 pins (0.674 ns against 0.32 at SS), capacitance   each ``FREEZE`` flop (SDFHx1) drives a
           on two ``freeze_group`` outputs (51.0 and 47.9 fF against    compare in all eight lanes across the die,
           46.1)                                                        and the enable inverter (INVx1) the lanes'
                                                                        gates; commit ``151fcae`` sizes them up
slack      setup -1.8 ps at SS, 3 endpoints, ``u_axi_regs.address[0]``  the new decode (AND5x1, AND3x1) and the
           to ``u_context_init.stage_address[1]``                       request inverter (INVx1) are x1 gates on
                                                                        the core register decode; ``151fcae``
record     no row for ``porphyry_eco`` in ``runs/signoff.csv``          first run; the recorded run writes it
========== ============================================================ ==========================================

Hold stayed positive in both modes: +39.7 ps (SS), +24.9 ps (TT), +15.0 ps
(FF) in functional mode, the TT figure on the ECO's own scan link from
``data_frozen`` to ``update_frozen``.

Two mutants survived, both on extra regfile reads that the ports do not
show: number 23, ``lane_copy_read_enable[7]`` stuck at 1
(``rtl/copy_engine.sv:171``), as in the base, and number 99, the ECO's
``read_request`` of lane 5 stuck at 1 (``rtl/update_lane.sv:439`` of the
patched copy). Both are listed in ``doc/verification.rst``.

Sizing
------

In the OpenSTA session, with the SS parasitics of the sign-off above, these
ten cells were resized and nothing else changed:

========================================== ============ ============
Cell                                       From         To
========================================== ============ ============
``freeze_group[0..3]``,                    SDFHx1       SDFHx4
``freeze_enable`` (flops)
enable inverter                            INVx1        INVx4
request inverter                           INVx1        INVx3
address decode, first gate                 AND5x1       AND5x2
``freeze_word``, ``freeze_write_word``     AND3x1       AND3x2
========================================== ============ ============

::

  before: worst slack max -1.77   (3 endpoints), 58 slew and 2 capacitance misses at SS
  after:  worst slack max 20.43   (u_context_init.even_shift[0]), no slew or capacitance miss; worst slack min 39.66

A first try that also took every AND, OR and AO gate of the lanes to x2 gave
-4.55 ps, since the x2 lane gates load the enable net more. Commit
``151fcae`` makes the netlist stage place the ten cells at these sizes; it
still adds 141 cells on the same 297 nets.

Repair round
------------

The repair round of commit ``151fcae`` routes again every signal net of a
marker that names a net of the stage, and so took up ``net8677`` and
``clknet_leaf_260_core_clk``; the 19 markers on the base's trunks were left.

::

  eco_route: round 0 resumed from its database, 22 markers, 9602 nets routed
  eco_route: 19 markers lie only on nets that this stage did not route
  eco_route: repair round 1: 2 nets of 22 markers routed again
  eco_route: guides cleared on 8752 nets, kept on 849 nets beside the changes, 2 nets to route

============== ====== ====== ====== ======
Iteration      0      1      2      3
Markers        40     28     19     19
Minutes        17.8   20.1   1.0    0.0
============== ====== ====== ====== ======

The three end-of-line markers were gone from the third iteration, leaving
the 19 that sign-off's routing check passes. The run was stopped in the
fifth iteration, once the clean build of the ECO had started; it wrote no
database.

What this run decided: with the sizes and the repair rule of ``151fcae`` and
the copy of ``a0e9565``, every check that failed here has its cause
removed, and the full build of both revisions is run next.
