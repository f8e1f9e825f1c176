Porphyry-CRE release notes
==========================

Release 1.0
-----------

Release 1.0 is the block ``porphyry`` in two revisions, built by
``make signoff`` from one checkout of this repository: the base, and the
freeze ECO made on the base's routed database.

State of this release: the base passes the release bars, and the freeze ECO
is not signed off, so release 1.0 of both revisions is not complete.
``signoff run --release`` on the base of ``signoff-r5`` gave
``SIGNOFF PASS porphyry: 29 passed`` (``runs/release-r1.rst``); it has not
been run on the ECO.

Revisions
~~~~~~~~~

============ ================================ =================================================
Revision     Content                          Sign-off
============ ================================ =================================================
base         the block as specified           ``SIGNOFF PASS`` in run ``signoff-r5``: one
                                              ``make signoff`` from a clean checkout of
                                              commit ``8a51d42``
freeze ECO   the base with the ``FREEZE``     not signed off: the change is proved equal to
             register at 0x020 and the lane   its RTL on the edited database (``eco-dev-r2``),
             gating (``eco/rtl.patch``)       and its routing round has not ended clean on
                                              the routed base (``eco-r2``, ``eco-r3``)
============ ================================ =================================================

The hand-off views of each revision (GDS, LEF, Liberty and SPEF for SS, TT
and FF, netlist, SDC by mode) are built by ``make views`` and
``make eco-views``, and ``doc/integration.rst`` describes them.

Open items
~~~~~~~~~~

Each item is listed in ``signoff/pending`` or in the run record named.

1. Utilization: 55.8% of the core in the final layout, 0.2 points under the
   56% for which the frozen outline was computed (``signoff/pending``).
2. Macro power on the all-distinct context stream: 6.12 mW a regfile at best
   against 3.0 mW, an estimate on the typical-only macro views
   (``signoff/pending``, ``runs/macro-power.rst``).
3. The freeze ECO has no clean routed database, GDS, views or sign-off
   (``runs/eco-r2.rst``, ``runs/eco-r3.rst``).
4. The release bars (``signoff run --release``) have not been run on the
   freeze ECO.
5. Every figure of timing at SS and FF, power and IR drop that involves the
   macros rests on their single typical Liberty view and is an estimate.
6. The verification's known weaknesses, among them three surviving mutants,
   are listed in ``doc/verification.rst``.
