eco-r6: the freeze ECO rebuilt again at 3d7892f, with the fixed scan shift check
================================================================================

``make -k -j 2 eco-signoff eco-views`` ran at commit ``3d7892f`` in the
checkout of ``eco-r5``, on 8 threads, without ``--record``. The base was
kept (its stages' inputs unchanged). The ECO was rebuilt from its patched
copy on, since commit ``28c4e9e`` stamps its synthesis on the copy's RTL
alone, and signed off; then the scan shift, with the check of ``28c4e9e``,
and the targets ran on its database.

================ ====== ======= ======= ====== ======= ====== ========
ECO stage        apply  synth   netlist route  gds     views  sign-off
================ ====== ======= ======= ====== ======= ====== ========
minutes          0.0    3.1     0.5     54.0   5.8     4.8    about 24
================ ====== ======= ======= ====== ======= ====== ========

The netlist change and the routing round repeated ``eco-r5``: 141 cells, 297
nets, 9,501 nets' guides kept, 19 markers after the first round, all on the
base's clock trunks beside the rails, and no repair round.

::

  SIGNOFF PASS porphyry_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``record`` compared the 17 recorded figures of ``runs/signoff_eco.csv``
(copied into the patched copy by ``make eco-signoff``) and each equalled its
record: setup slack 0.00025 ns, hold slack 0.014996 ns, power 26.505 mW,
wire length 357,642 um. The ECO build is therefore repeatable at 8 threads.

Own checks:

::

  scan_shift: 6455 scan flops in the netlist
  PASS scan_shift: 8 chains shift their pattern through, longest 908 stages
  FAIL targets: 1 of 3 missed (utilization 55.9%, SLVT 12.7%, 52924 instances)

The scan shift check passed on the ECO inside ``make eco-signoff``; the
targets check misses only the listed utilization.
