signoff-r2: the first full sign-off
===================================

``signoff run signoff/porphyry.toml --record`` ran every check on the
``route-n8-r2`` database (6 parallel checks, 31 minutes), and
``make own-checks`` ran the project's own scripts on the same database. The
verdict was SIGNOFF FAIL: 24 checks passed, and structure, routing, slack and
electrical failed.

Sign-off's figures
------------------

======================================= ===================================
Figure                                  signoff-r2
======================================= ===================================
setup WNS, func, SS / TT / FF           +24.9 / +189.2 / +257.7 ps
hold WNS, func, SS / TT / FF            +40.4 / +27.1 / +13.8 ps
hold WNS, shift, SS / TT / FF           -11.1 / -12.5 / -15.5 ps (one path)
port-register skew, core_clk, SS        10.0 ps (at most 50)
clock slew, TT                          46.3 ps (at most 60)
power, workload, TT                     28.75 mW
IR drop, VDD / VSS                      0.62% / 0.78% (at most 2%)
cell area                               6,524 um2
wire length                             353,347 um
DRC deck                                clean (54 of 266 windows)
LVS, equivalence, RTL, gate simulation  pass
coverage, mutants                       pass
======================================= ===================================

The worst setup path at SS runs from the command decoder's opcode register to
a store dirty bit. The update loop and the port paths have more slack.

Failures, causes and fixes
--------------------------

``structure``: ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` are unread,
as the interface specifies (every register is 32 bits wide). They are now
listed under ``[[allow]]``.

``routing``: the six M4 spacing markers at ``best[d].rd_out[0]`` described in
``route-n8-r2``. The floorplan now leaves a gap between the two stores of a
column; the design is being routed again on it.

``slack``: one hold miss in shift mode, from ``core_rst_n`` to the first
stage of its synchronizer, by 11 to 16 ps. The raw resets have no hold check
in functional mode, but shift mode gave every input the tester's budget. The
shift mode now drops that check as well (``constraints/shift_resets.sdc``),
with the same reason.

``electrical``: 17 to 30 pins over the 0.32 ns slew limit, by at most 29 ps,
at high-fanout nets that the flow sized with estimated wires; and six
``scan_out`` ports driven straight by the last flop of their chain, because
the stitching moved each port off the buffer that the flow had put on it.
A repair stage on the routed database was tried and stopped (see
``closure-r2``). The stitching now keeps each port's buffer, and repair
after global route aims 15% below the slew limit. The flow's extraction read
the same slews as sign-off's (``place8364/A`` 339.2 ps in both).

Own checks
----------

::

  PASS scan_shift: 8 chains shift their pattern through, longest 901 stages
  PASS four_state: no unknown control output in 747 cycles after release
  utilization, cells and macros      55.7%          56% to 65%           FAIL
  SLVT share of standard cells       12.8% (6072)   at most 32%          pass
  instances                          52599          50,000 within 10%    pass
  FAIL macro_power: 8 macros over budget ... all-distinct regfile 6.13 mW
  clock_skew: axi_clk against core_clk +5.6 ps at SS, limit 30 ps

The utilization of the final layout is 55.7%, below the 56% from which the
outline was computed, because the HB delay cells replaced buffers in hold
repair after the outline was frozen. The macro power miss is the known one.

Hand-off views
--------------

``make views-stage`` then wrote the views of the same database: GDS, netlist,
LEF, and Liberty and SPEF for SS, TT and FF, each corner in an OpenROAD
session of its own, and the SDC files of both modes. Each corner's Liberty
has its own clock-to-output, for example ``res_valid`` rises 475 ps (SS),
338 ps (TT) and 259 ps (FF) after ``core_clk`` at the smallest load.

Not run: the ``record`` check had nothing to compare against, since this run
wrote ``runs/signoff.csv`` for the first time.
