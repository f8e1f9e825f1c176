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
                                                                          of budget and Liberty figure.                                (``make signoff``)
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
    behind a frozen source with no bypass and no read data.               in flight, and a frozen bin always reads the regfile.        ``freeze`` in the ECO revision
19  With the freeze ECO, a group frozen between two bins on one  high     A ``FREEZE`` write waits until no lane is streaming or       model ``lane_pipeline`` (variant
    context lets a third frozen bin take the second's stage-2             draining, so every bin in flight on a context has one flag.  ``FREE_FREEZE`` fails); bench
    state, which predates the first bin's update, while its               The lane model now takes the stage-3 bin's state in stage 2  ``freeze`` in the ECO revision
    forward is cut, so the first update is lost.                          as the RTL does, which it had left out.
=== ============================================================ ======== ============================================================ =====================================
