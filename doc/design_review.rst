Design review
=============

The plan was reviewed against the requirements before design work started,
and again later by working concrete cases through it. Each finding below was
shown with a failing case, and the specification carries its fix. The last
column names the test or run that covers it. Bench runs are named by their
``+test`` argument, and the Murphi models are run by ``make model``.

First review
------------

=== ============================================================ ======== ============================================================ =====================================
No. Failing case                                                 Severity Fix                                                          Covered by
=== ============================================================ ======== ============================================================ =====================================
1   A lane that has accepted ``last`` is unbound, so a later     high     Lane states idle, bound, streaming, draining and done.       bench ``treewalk``, ``workload``;
    COMMIT names an unbound lane and is dropped, and                      Restores take idle, bound or done lanes, COMMIT and          model ``version_commands``
    RESTORE_BEST never binds its lanes.                                   SAVE_ENTRY take bound or done lanes, and all wait on
                                                                          streaming and draining ones.
2   With a context group frozen, a bin two or three cycles       high     Every bypass is qualified by the source bin's ``store_we``.  model ``lane_pipeline`` (frozen
    behind a frozen bin takes its suppressed update from the                                                                           flag per bin); the ECO bench runs
    write history.                                                                                                                     when the ECO is built
3   The ECO's group register sits in the north register block    high     The group and enable are ``core_clk`` flops written through  ECO run (setup slack on the loop
    and its compare lands on the update loop across the die.              the request path, and each lane registers a frozen flag a    and cell count), when the ECO is
                                                                          stage ahead, so one 2-input gate lands on the loop.          built
4   Macro clock pins charge 2.69 mW per port clocked every       high     A clock gate on each macro clock pin, read skip, write       macro power script on ``workload``
    cycle, far above the budgets the grid was sized from.                 combining, paced copies, and a grid sized from the larger    and on an all-distinct stream
                                                                          of budget and Liberty figure.                                (``make signoff``); sign-off power
                                                                                                                                       and ir at full load (``grid-r2``)
5   Scan flops have no reset pin, and an asynchronously          medium   Every flop has a synchronous reset, ``reset_sync`` brings    bench ``core_reset``, ``axi_reset``
    asserted reset reaches the domain between edges.                      assertion and release to a clock edge, and every ready
                                                                          output is gated by the synchronized reset.
6   With the core in reset, init writes are answered OKAY but    medium   AWREADY and ARREADY stay low for core-side addresses while   bench ``core_reset``, ``errors``
    lost, and one-cycle core events are missed on ``axi_clk``.            the core is in reset, sticky errors and counters live on
                                                                          ``core_clk``, and each request is taken once.
7   A registered ``bin_ready`` cannot refuse a ``last`` bin      medium   A lane refuses every bin while its result slot is full,      bench ``backpressure``
    when the lane's result slot is full.                                  decided from registered state.
8   A new slice's init leaves the lanes' base intact, so a       medium   An init write invalidates ``entry[0]``'s tag, so the next    bench ``slices``; model
    dirty-only restore keeps the old slice's contexts.                    copy from it is a full copy.                                 ``version_commands``
9   A copy clocks the source store every cycle, above both       medium   The copy engine starts one word every other cycle.           macro power script (``make signoff``)
    macro budgets.
10  Bands sized by macro height overfill the spine, and 8 lanes  medium   Band heights follow from cell area at no more than 65%       placement density map and global
    do not fit one row.                                                   density.                                                     route overflow of the first trial
11  The two clock roots have unmatched insertion, about 200 ps   medium   The ``axi_clk`` tree is matched to ``core_clk`` at the       insertion skew script after the
    of skew at the crossing registers.                                    crossing registers within 30 ps at SS.                       first clock tree
=== ============================================================ ======== ============================================================ =====================================

Second review
-------------

=== ============================================================ ======== ============================================================ =====================================
No. Failing case                                                 Severity Fix                                                          Covered by
=== ============================================================ ======== ============================================================ =====================================
12  A lane that has accepted ``last`` is still streaming while   high     A draining state, entered at the edge that accepts           bench ``hazards``, ``backpressure``
    the bin drains, so it accepts the next candidate's first              ``last``, refuses bins, and ``bin_ready`` counts the
    bins before its restore.                                              accepted ``last`` in its next value.
13  SAVE_ENTRY overwrites a store without a new generation, so   high     Tags name a root instead of a generation. A copy into a      model ``version_commands``; bench
    a later dirty COMMIT between objects of the same tag                  store gives it the source's tag and dirty bits, and making   ``treewalk``
    misses the word that the save changed.                                a root invalidates every other tag that names it.
14  Write combining defers the regfile write, so a bin at        high     Stage 2 selects from the stage-4 bin, the combining word     model ``lane_pipeline``; bench
    distance 4 or more, or at distance 2 behind a deferred                and the flush register before the read data, and read skip   ``hazards``
    write, reads the old state.                                           follows the same sources.
15  A reset of one domain alone makes the toggle between the     medium   A four-phase request whose core-side edge detector resets    bench ``core_reset``, ``axi_reset``
    register block and the core issue a false request or                  to "seen", and SLVERR for a request cut off by a core
    repeat the last one.                                                  reset.
16  With the freeze ECO, a read skipped for a bypass that the    medium   The ECO compares the group in stage 1, forces the read on    model ``lane_pipeline`` (frozen
    ECO then suppresses leaves a frozen bin with another                  a match and registers the frozen flag, and the base keeps    flag per bin); not built yet in the
    context's data.                                                       ``read_ctx`` and ``read_enable`` named.                      RTL, which ships without the ECO
=== ============================================================ ======== ============================================================ =====================================

Found by the models
-------------------

The Murphi models (``make model``) were run on the specification before the
version manager's RTL was accepted, and found two more cases. Row 19 was
found by tracing the lane RTL while the ECO's RTL change was written, and the
lane model was then extended to show it.

=== ============================================================ ======== ============================================================ =====================================
No. Failing case                                                 Severity Fix                                                          Covered by
=== ============================================================ ======== ============================================================ =====================================
17  A one-bin candidate moves a lane from bound straight to      high     The check after raising the holds looks for streaming or     model ``version_commands`` (variant
    draining in the cycle in which the hold is raised, and a              draining lanes. The RTL did so already.                      ``hold check for streaming only``
    check for streaming lanes alone lets the copy run while its                                                                        fails)
    bin is still in the pipeline.
18  With the freeze ECO, a group that is unfrozen while its      medium   A ``FREEZE`` write waits until no lane is streaming or       model ``lane_pipeline`` (variant
    bins are in flight leaves a later bin that skipped its read           draining (row 19), so no group changes while its bins are    ``FREE_FREEZE`` fails); bench
    behind a frozen source with no bypass and no read data.               in flight, and a frozen bin always reads the regfile.        ``slices`` in the ECO revision
19  With the freeze ECO, a group frozen between two bins on one  high     A ``FREEZE`` write waits until no lane is streaming or       model ``lane_pipeline`` (variant
    context lets a third frozen bin take the second's stage-2             draining, so every bin in flight on a context has one flag.  ``FREE_FREEZE`` fails); bench
    state, which predates the first bin's update, while its               The lane model now takes the stage-3 bin's state in stage 2  ``slices`` in the ECO revision
    forward is cut, so the first update is lost.                          as the RTL does, which it had left out.
=== ============================================================ ======== ============================================================ =====================================

ECO review
----------

The freeze ECO's RTL and test patches were reviewed by working cases through
them cycle by cycle, against the routed base where a figure was needed.

=== ============================================================ ======== ============================================================ =====================================
No. Failing case                                                 Severity Fix                                                          Covered by
=== ============================================================ ======== ============================================================ =====================================
20  With the freeze ECO as patched, each lane adds three flag    high     Gate the D inputs of the ``store_we`` and ``fwd_sel`` flops  the netlist stage's count (141) and
    flops, a group compare with the enable (five cells), the              with the stage-3 flag, which gives both the same value in    the ECO sign-off's goal ``cells_added``
    read force and two output gates. The flags pass QN to D with          every cycle and drops the stage-4 flag, and decode the wait  (at most 150); equiv with the
    no logic between them, and 3,812 of the routed base's 6,434           from bit 1 of each lane's state. The estimate falls to 155,  resynthesized patched RTL (``eco-r4``,
    scan inputs needed a hold buffer, so each new link costs              so the ECO script must report its count and fail above 150   ``eco-r5``)
    about 0.6 more. That is about 14 cells a lane and 112 for             (specification, section ECO readiness, updated). Placing the
    eight. The register block adds about 58 with its decode of            group and enable in reserved bits of an existing core-side
    0x020 on both sides, and the five FREEZE nets need about 10           register would save the AXI-side decode, about 16 more.
    buffers over their 155 um, about 180 in all against the
    limit of 150.
21  A frozen bin that still sets its word's dirty bit (the dirty low      Read ``COPIED`` with the other registers after each frozen   bench ``slices`` in the ECO revision,
    bits enabled by ``store_we`` instead of ``store_write``)              section. The case then expects 0x00000C81 at line 1113 of    which reads ``COPIED`` after each
    passes the ECO bench, 16 of 16 runs. The freeze section of            ``slices.txt``, the variant returns 0x00000CB4 and fails,    frozen section (``eco/tests.patch``)
    ``slices`` never reads ``COPIED`` before the core reset               and the patched RTL passes.
    clears it, and the generated ``slices.txt`` is the same
    whether the model sets the bit or not, so the rule that a
    frozen bin sets no dirty bit goes unchecked.
22  Lane 0 streams and a ``FREEZE`` write waits. Lane 1 is       low      The interface, section Context-group freeze, now gives both  not tested: every ``FREEZE`` write in
    bound, and its first bin is accepted in cycle t. If lane 0            outcomes, says that either can occur for a first bin offered the bench is followed by ``sync``, so
    still streams in t, lane 1 is streaming at t+1, its                   before the response, and says that every access after a      no first bin is offered while it
    candidate takes the old value and the write waits for it              waiting write waits with it.                                 waits (``doc/verification.rst``, Known
    too. If lane 0 became done by t, the write takes effect in t                                                                       weaknesses)
    and the bin reads the new value in its stage 1 at t+1. The
    interface gave neither outcome, and it said that a
    ``FREEZE`` read does not wait, while a read issued after the
    waiting write waits behind it.
=== ============================================================ ======== ============================================================ =====================================

The other cases were worked through and found sound. A ``FREEZE`` write behind
a lane that streams on waits without deadlock, because no command or init write
is needed to drain a lane, an AXI reset during the wait drops it without a
response, a core reset answers it with SLVERR and clears ``FREEZE``, and after
a core reset the unreset flags leave the pipeline within three cycles while
every lane stays idle until a restore. Because of the wait no group changes
while its bins are in flight, frozen and free bins at distances 1 to 5 on one
context, one word or other words resolve through every stage-2 source and the
combining word, and the forced read of a frozen bin never meets a write of its
own word. The update loop keeps 198.2 ps of routed setup slack at SS in its
worst lane (lane 5, from ``fwd_sel``), so even the patch's gate on ``fwd_sel``
leaves far more than the 50 ps kept for it.
