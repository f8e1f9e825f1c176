grid-r1: power grid for the bump feed
=====================================

The sign-off had fed each supply net along every M9 strap, which hides the
spreading resistance of the grid. With the chip's bumps as feed points (50 um
pitch for each net, 16 um pads, ``scripts/feed_points.py``), the grid of
``route-n8-r3`` dropped 8.7% on VDD at SS. Each variant below was built in a
scratch session on the routed database of ``route-n8-r3`` (grid torn up and
rebuilt with ``pdngen``, signal wiring kept), and its drop solved with the
sign-off's own script and SS workload power (26.3 mW), the pads modelled as
the part of each strap under them.

The map of the first runs put the worst drop in the lane band, between bump
columns. Making a layer ideal in the solver showed where the drop goes: with
M9 ideal the drop fell from 2.5% to 0.64%, with M8 ideal only to 1.97%. The
vertical path in M9 was the limit, and M8 rails over the rows spread the
current across. The solver models a wide strap as a line at its centre, and a
stack off that line joins it only at the strap's ends, so a strap widened to
one side gained nothing (6.3%). Widened about its own centre line, where the
stacks stand, it behaves as drawn.

=============================================== ========= =========
Grid (feed at the bumps)                        VDD       VSS
=============================================== ========= =========
0.4 um M9 straps, M8 over macros (route-n8-r3)  7.17%     7.94%
plus M8 rails over the rows                     4.28%     4.30%
1.0 um M9 straps, wider stacks, M8 rails        2.48%     2.22%
2.0 um M9 straps, 2.0 um stacks, M8 rails       1.25%     1.32%
0.4 um stacks, M9 redrawn 2.3 um to one side    6.34%     6.37%
0.4 um stacks, M9 redrawn 2.3 um centred        1.40%     1.57%
same, sign-off ``power`` and ``ir`` checks      1.33%     1.48%
same at 2.0 um (M9.W.5), sign-off checks        1.39%     1.58%
=============================================== ========= =========

That grid went into ``flow/pdn.tcl`` and ``flow/pdn_straps.tcl`` (commit
``eed6d06``). The flow's KLayout deck allows M9 no wider than 2.0 um
(M9.W.5, a rule that stock blocks keep), so commit ``05fb7e9`` draws the
straps 2.0 um wide, and the last row gives its drop. Its stacks are as wide as
before, so the routing layers keep their tracks. The last two rows are
``signoff run --only power,ir`` with the feed points of
``signoff/porphyry_feed.toml``, at 2.3 um and then 2.0 um:

::

  PASS  power        4 of 4 items passed, 325 s
  PASS  ir           2 of 2 items passed, 513 s
        note: static, with ideal supplies: VDD at the 450 points of power.sources; VSS at the 495 points of power.sources
  Worstcase IR drop: 8.38e-03 V    Percentage drop  : 1.33 %
  Worstcase IR drop: 9.33e-03 V    Percentage drop  : 1.48 %
  (2.0 um straps)                  Percentage drop  : 1.39 %
  (2.0 um straps)                  Percentage drop  : 1.58 %

Not checked here: DRC and the router's check on the new shapes, which the
full sign-off of the next routed design covers, and the typical corner. A
grid with ``add_pdn_connect -max_columns 4`` under 2.0 um straps left 1,001
rail pieces without a stack and was dropped. M8 straps in the core grid of the
grid generator stop it with PDN-0179 (channels between the macros), so the M8
rails are drawn by the script after the grid is built.
