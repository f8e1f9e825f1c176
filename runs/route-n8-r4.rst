route-n8-r4 and closure-r3: the routed grt-n8-r4, and the closure stage
=======================================================================

The database of ``grt-n8-r4`` (commit ``1d483da``: buffers on the scan
outputs, 15% slew margin after global route) was routed on 8 threads in
1 h 59 min, with no marker left, and streamed to GDS. It still has the power
grid of ``route-n8-r3``, so its drop against the bump feed is not judged
here. Sign-off ran only the timing, placement, routing and grid groups:

::

  PASS  placement    4 of 4 items passed, 32 s
  PASS  grid         7 of 7 items passed, 100 s
  FAIL  electrical   11 of 13 items passed, 548 s
          fail slew/func/SS: 2 pins over; worst _67731_/A 0.3205 ns (at most 0.32), _67600_/A 0.3203 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed, 552 s
          fail setup/func/SS: -0.009655 ns (at least 0), u_version_manager.command_level[0]$_SDFFE_PP0P_/QN to u_version_manager.store_dirty[0][647]$_SDFFCE_PN0P_/D; 30 of 14700 endpoints miss, by 0.1413 ns in all

The scan outputs are buffered (no port-buffer item fails), and the slew
margin left two pins 0.5 ps over the limit. Setup at SS fell from +0.3 ps
after global route to -9.7 ps, on the high-fanout path from
``command_level`` to the 1,024 store dirty bits, because the flow repairs
setup without margin (``SETUP_SLACK_MARGIN = 0``).

Closure stage
-------------

The misses were mended on the routed database by the new ``closure`` stage
(``flow/extract.tcl``, ``flow/closure.tcl``, ``flow/eco_route.tcl``), run as
``make closure-stage`` on 6 threads. Three tries:

========================================== ============ ========= ==================
Try                                        Setup, SS    Cells     Routing round
========================================== ============ ========= ==================
buffers, clones, sizing (15 ps margin)     +17.3 ps     7 added   stopped: 646,665 markers
same, extraction in a session of its own   +17.3 ps     7 added   stopped: DRT-1231
threshold-voltage swaps only               +15.7 ps     13 swapped none needed
========================================== ============ ========= ==================

In the first try the repair session also extracted the parasitics, and
extraction drops the router's patches from the database, so the detailed
router found 646,665 markers in wiring that it had not touched. With
extraction in a session of its own, the round kept the routing but stopped on
a pin that had lost its access point (``u_axi_regs.u_core.copied_count[24]``,
``SE``). The stage now swaps threshold voltages in place first, which keeps
every pin where it was:

::

  closure: before repair
  worst slack max -9.7
  worst slack min 13.3
  [INFO RSZ-0051] Resized 12 instances: 0 up, 0 up match, 0 down, 12 VT
  closure: BUFx5_ASAP7_75t_L place7445 swapped to BUFx5_ASAP7_75t_SL for the slew at _67731_/A
  closure: after the swaps
  worst slack max 15.7
  worst slack min 13.3
  closure: 0 cells added, 13 resized, 0 moved, 0 nets to reroute, 2.5 minutes

The flow's extraction gave the same -9.7 ps as sign-off, so the 15.7 ps are
expected to hold there. Not run: sign-off on the closure's output of this
database, which has the old grid, and the routing round after buffers, which
the stage keeps for misses that swaps cannot mend.
