signoff-r3: full sign-off of the clean route
============================================

``signoff run signoff/porphyry.toml -D build=build/fp2 --record`` ran every
check on the ``route-n8-r3`` database (6 parallel checks, 28 minutes), and
``make own-checks BUILD=build/fp2`` ran the project's own scripts on it. The
hand-off views were written with ``make views-stage BUILD=build/fp2``.

The verdict was SIGNOFF FAIL with 25 checks passed and electrical open.
Routing and slack passed every item but one each: the pending rows for the
store-pin spacing and the shift-mode reset hold, which no longer had anything
to cover and were removed. The layout is the one pictured in ``route-n8-r3``.

======================================= ================== ==================
Figure                                  signoff-r2         signoff-r3
======================================= ================== ==================
setup WNS, func, SS                     +24.9 ps           +30.2 ps
setup WNS, func, TT / FF                +189.2 / +257.7 ps +182.9 / +246.0 ps
hold WNS, func, SS / TT / FF            +40.4 / +27.1 /    +41.5 / +25.9 /
                                        +13.8 ps           +11.5 ps
hold WNS, shift, SS / TT / FF           -11.1 / -12.5 /    +31.7 / +14.2 /
                                        -15.5 ps           +5.6 ps
routing markers                         6                  0
slew pins over 0.32 ns, SS / TT / FF    29 / 17 / 30       18 / 10 / 13
worst slew                              349.0 ps (FF)      352.7 ps (SS)
unbuffered ports                        6 ``scan_out``     7 ``scan_out``
port-register skew, core_clk, SS        10.0 ps            17.7 ps
IR drop, VDD / VSS                      0.62% / 0.78%      0.75% / 0.69%
power, workload, TT                     28.75 mW           28.78 mW
cell area                               6,524 um2          6,530 um2
DRC, LVS, equivalence, gate simulation  pass               pass
======================================= ================== ==================

The shift-mode hold now passes because the raw resets have no hold check
there either; the worst shift path is ``s_axi_rready`` to the AXI state
register, +5.6 ps at FF. The worst setup path at SS again runs from the
command decoder to a store dirty bit.

The two electrical items are the known ones. The slew misses sit on nets
that the flow sized on global-route wires, and the ``scan_out`` ports are
unbuffered because the flow does not buffer a port that is tied to a
constant, and the chains are stitched after that. Commit ``1d483da`` adds a
buffer on each ``scan_out`` at stitching and a 15% slew margin after global
route. A placement with it has all eight ports buffered and passes the
placement and floorplan checks, but it has not been routed yet.

Own checks
----------

::

  PASS scan_shift: 8 chains shift their pattern through, longest 901 stages
  PASS four_state: no unknown control output in 747 cycles after release
  FAIL targets: 1 of 3 missed (utilization 55.8%, SLVT 12.8%, 52646 instances)
  FAIL macro_power: ... all-distinct regfile 6.13 mW, store 0.13 mW
  clock_skew: axi_clk against core_clk +14.8 ps at SS, limit 30 ps

``runs/signoff.csv`` now holds this run's figures.
