eco-r5: the freeze ECO rebuilt on the routed base by make signoff, SIGNOFF PASS
==============================================================================

``make signoff RECORD=1`` ran at commit ``a0e9565`` in the checkout of
``signoff-r5`` (no local changes, beside the locked limits), whose build
folder held that run's base. The base's stages up to routing were kept,
their inputs' content being unchanged; the base's closure, GDS, views and
sign-off ran again (``signoff-r6``). The freeze ECO was then built from the
base's routed database on 8 threads and signed off. The whole command took
1 hour 46 minutes.

================ ====== ======= ====== ====== ======= ====== =====
ECO stage        apply  synth   netlist route  gds     views  sign-off
================ ====== ======= ====== ====== ======= ====== =====
minutes          0.0    3.1     0.5    58.8   7.2     5.1    20.9
================ ====== ======= ====== ====== ======= ====== =====

Netlist change
--------------

::

  eco: cells added 141, flops 21
  eco: largest legalizing move 6.966 um
  eco: 297 nets changed

The five ``FREEZE`` flops are SDFHx4, the enable inverter INVx4, the request
inverter INVx3, and three decode gates x2 (commit ``151fcae``, from
``eco-r4``); the count is unchanged. No cell of the base moved.

Routing round
-------------

::

  eco_route: 297 nets to reroute
  eco_route: guides cleared on 38763 nets, kept on 9501 nets beside the changes, 297 nets to route
  eco_route: round 0 ends with 19 markers
  eco_route: 19 markers lie only on nets that this stage did not route
  eco_route: no signal net in the markers to route again
  eco_route: 297 nets rerouted in 58.6 minutes

Pin access took 9.7 minutes, then:

============== ====== ====== ====== ====== ====== ====== ======
Iteration      0      1      2      3      4      5      6
Markers        1,290  212    193    37     20     20     19
Minutes        17.7   16.0   1.8    1.5    0.4    0.0    10.9
============== ====== ====== ====== ====== ====== ====== ======

The 19 markers are Metal Spacing on M1 (6) and M2 (13) between the base's
clock trunks and clock port nets (``clknet_0_core_clk``,
``clknet_1_0_0_core_clk``, ``clknet_1_1_0_core_clk``, ``clknet_0_axi_clk``,
``core_clk``, ``axi_clk``) and ``VDD`` or ``VSS``, on wires that the round
did not touch; they are the router's double spacing of the clock's
non-default rule, and sign-off's routing check, which holds those nets to
the LEF's spacing, passed with 0 violations. With the new cell sizes the
first round left no marker on a net of its own, so no repair round ran.
Wire length 357,642 um (base 353,065 um), 554,886 vias; the router's peak
memory was 22.0 GB.

Sign-off
--------

::

  SIGNOFF PASS porphyry_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because the ECO's sign-off runs inside the
patched copy (``build/eco/src``), beside which there is no lock; the
configuration includes the same locked limits file as the base's, and the
base's sign-off in the same command compared the lock and passed. ``record``
wrote the ECO's first row set, which is kept as ``runs/signoff_eco.csv``.

============================== ========================= =======================
Figure                         ECO                       base (``signoff-r6``)
============================== ========================= =======================
setup, func, SS / TT / FF      +0.3 / +170.6 / +234.0 ps +28.2 / +170.4 / +234.1 ps
hold, func, SS / TT / FF       +39.3 / +25.1 / +15.0 ps  +39.2 / +26.3 / +14.8 ps
hold, shift, SS / TT / FF      +39.5 / +25.1 / +15.0 ps  +39.8 / +22.6 / +11.5 ps
slew, capacitance              0 over; worst slew        0 over
                               ``eco_50/B`` 0.285 ns
power at SS, workload          26.50 mW (macros 11.25)   26.46 mW
static drop at SS, VDD / VSS   1.42% / 1.57%             1.41% / 1.57%
routing, DRC, LVS, equivalence clean                     clean
frozen                         0 changes; 21 new flops   not applicable
                               on clock leaves (listed)
cells added / moved            141 / 0 (at most 150/400) not applicable
nets rerouted                  391                       not applicable
utilization                    55.9%                     55.8%
bench coverage                 98.5% lines, 98.1%        pass
                               branches
mutants                        29 of 30, 19 of 20        28 of 30, 19 of 20
============================== ========================= =======================

The worst setup path at SS is the ECO's lanes-active decode: from
``g_lane[2].u_lane.state[1]`` through the base's inverter ``_45760_``
(INVx1, 15.6 fF, 110 ps), the new ``eco_5`` (OR4x1, 86 ps), ``eco_7``,
``eco_9``, ``eco_10`` and the request inverter ``eco_11`` into the base's
``u_context_init`` decode, ending at ``even_shift[0]`` with +0.3 ps; the next
four paths share it (+0.7 to +2.8 ps). In ``eco-r4`` the same cells, resized
on the old round's wires, gave +20.4 ps: the new round placed and routed
``eco_5`` differently. This is the thinnest margin of either revision. A
stronger first gate of that decode (``OR4x2``, or a NAND of the lanes'
``QN`` that skips the base's inverter) would restore margin; it was not
made in this release.

The two surviving mutants are those of ``eco-r4`` (numbers 23 and 99), both
extra regfile reads that the ports do not show.

Own checks
----------

::

  PASS scan_shift: 8 chains shift their pattern through, longest 908 stages
  FAIL scan_shift: 1 of 8 chains differ from scan_chains.txt
  FAIL targets: 1 of 3 missed (utilization 55.9%, SLVT 12.7%, 52924 instances)

The scan shift simulation passed every chain (902, 902, 903, 902, 908, 904,
903 and 131 stages), but the order check of chain 4 failed because the
check took only SDFHx1 for a scan flop and the five ``FREEZE`` flops are
SDFHx4. Commit ``28c4e9e`` takes every SDFHx strength; run again on this
run's netlist, the check passed:

::

  scan_shift: 6455 scan flops in the netlist
  PASS scan_shift: 8 chains shift their pattern through, longest 908 stages

and its self-test on the same netlist still failed the broken chain, as it
must. The targets check misses only the utilization, as in the base
(``signoff/pending``): 52,924 instances, SLVT 12.7%.

Views
-----

``make eco-views`` wrote ``build/porphyry-eco/views/``: ``porphyry.gds``,
``porphyry.lef``, ``porphyry.v``, Liberty and SPEF for SS, TT and FF, each
corner in its own session, and the four SDC files.

Picture
-------

``runs/eco-r5.png`` (``make eco-picture``) shows the final layout with the
141 new cells marked as magenta squares: the register block's cells below
the store band, one decode cell at the north edge, and each lane's compare,
flags and gates beside its regfile along the south edge.

.. image:: eco-r5.png
