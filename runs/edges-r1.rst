edges-r1: feature length and short-edge gaps of the supply grid's M8 and M9
===========================================================================

The flow's KLayout deck, which sign-off's ``drc`` runs, reads 36 windows of
10 um or a fifth of the die's windows, whichever is more: on this die 54 of
266 (sign-off's note in its run with ``--seed 5`` below). The final GDS of the base at ``5ab1a95`` broke M8.L.1 (the 40 nm
feature length of M8, the ASAP7 design rule manual, Table 3.18.1) at
(12.709, 83.410), (12.709, 99.070) and (12.709, 114.770) um, in windows that
the default draw leaves out. The deck's M8.S.2 and M9.S.2 (43 nm from an
edge under 80 nm to one of 80 nm or more) keep only the markers that touch
no edge of 80 nm or more, so they never flag the case they name; M8.S.3 and
M9.S.3 (46 nm between two edges under 80 nm) are among the rules that
sign-off does not judge, since stock blocks break them.

``scripts/edge_rules.py`` measures these rules, and the same kind of rules
of M1 to M3 (Table 3.12.1), on the merged shapes of each layer over the
whole die. Each row below is ``make check-grid-edges`` (or its two steps by
hand): ``scripts/grid_shapes.tcl`` on the floorplan database
(``2_floorplan.odb``), then ``edge_rules.py --shapes ... --layers M8,M9``.
The floorplans were built on this machine from the committed files of each
commit, in build folders of their own; no later stage draws on M8 or M9.

=========== =============================== ====================================================
Commit      Floorplan                       M8 and M9
=========== =============================== ====================================================
``b649b79`` release 1.2                     M8.L.1: 176 edges of 39.0 nm at x = 12.690 um; no
                                            other break
``5ab1a95`` before the change               the same 176 edges
``1d88957`` rails lengthened over the pads  no break (L.1, S.1, S.2 and S.3 on M8 and M9)
=========== =============================== ====================================================

::

  edge_rules: M8 L.1 feature length 40 nm: 176 breaks, worst 39.0 nm, at (12.690, 128.230);
    (12.690, 127.190); (12.690, 127.150); (12.690, 126.610); (12.690, 126.650) and more
  FAIL edge_rules: 176 breaks in /tmp/rel12_grid.txt

The cause: the VDD strap at x = 11.78 to 13.78 um (0.4 um wide, 12.58 to
12.98 um, when the grid generator places its stacks) crosses the ends of the
rows that stop at 12.69 um, 2 um short of the first store column
(``u_version_manager.g_level[0]``, from x = 14.736 um). The stack on each
VDD rail's end has an M8 pad with the generator's fill on it from 12.541 to
12.729 um, 40 nm tall, inside the 0.2 um M8 rail that
``flow/pdn_straps.tcl`` draws over the M2 rail but 39 nm past its end. Each
of those 88 rail outlines then has a step of two 39 nm edges. Rows that end
under no strap, and the M8 rails over the macros' pins, have none.

Since ``1d88957`` each M8 row rail is drawn over every M8 shape of its net
that lies within its band and meets it (``pdn_straps: 2288 M8 rails over
the rows, 88 of them lengthened over the pads at their ends``), and the
floorplan's M8 and M9 break none of the measured rules.

Final GDS
---------

``make edge-rules`` on the base's final GDS of the build of ``signoff-r11``
(the flow of ``1d88957``), all layers over the whole die, 57 s:

::

  edge_rules: M1 S.2 tip to side 25 nm: 5979 breaks, worst 18.0 nm
  edge_rules: M1 S.4 tip to tip 31 nm: 5349 breaks, worst 19.0 nm
  edge_rules: M1 S.5 tip to tip 31 nm: 2018 breaks, worst 18.0 nm
  edge_rules: M3 S.2 tip to side 25 nm: 3 breaks, worst 20.0 nm, at (48.972, 7.813);
    (48.972, 8.893); (156.636, 55.367)
  (every other rule of M1, M2, M3, M8 and M9: none)
  FAIL edge_rules: 13349 breaks

M2, M8 and M9 are clean. ``signoff run ... --only drc --seed 5`` on the same
GDS, whose windows cover the place of the first M8.L.1 marker, passed (54 of
266 windows; 41,335 markers in the 19 rules that stock blocks break too).

On M3, three wire ends or sides stand 20 and 24 nm from the M3 pad of a
supply stack, against 25 nm from a tip to a side (the manual's M1.S.2, which
holds for M1 to M3): ``clknet_leaf_527_core_clk`` and ``net7807`` at
(48.972, 7.813) and (48.972, 8.893), beside a 34 nm tall stack pad whose end
is the tip, and ``_19168_`` at (156.636, 55.367), whose line end lies 20 nm
above a pad. The router holds the technology LEF's line-end spacing of
18 nm. A routing round that rerouted the three nets with obstructions of
their pads grown by 8 nm (commits ``44ac05e`` and ``6bb23b1``) was stopped
after its first iteration: the detailed router works over the whole die in
each iteration, 6.5 minutes on 8 threads with 1,227 neighbouring nets free,
and left 48 markers after it, with up to 6 iterations and 3 repair rounds in
the base and again in the ECO. The round was taken out of the flow
(``676cc0a``), and the three gaps are listed open in ``signoff/pending``.

On M1, which holds the kit's cell layouts, the grid's M1 rails and the
router's V1 pads on the cells' pins, 13,346 gaps lie under the manual's
spacing at short edges. Of the edge pairs, 12,636 have an edge on a V1 pad
or an M1 rail; the other 710 lie between the cells' own M1. Sign-off does
not judge these rules, which stock blocks break (its stock list holds M1.S.2
and M1.S.4-5). No change of the flow was tried for them; they are listed
open in ``signoff/pending``.
