hold-cells: delay cells for hold repair
=======================================

After the clock tree of ``cts-n8-r1`` the design held 54,696 instances, about
8,000 more than the placed 46,845, and well above the 3,000 to 4,000 that the
lane count was chosen with. Nearly all of the difference is hold buffers:

=========================== =========== ===========
Instances after the tree    BUFx2 only  with HB4xp67
=========================== =========== ===========
hold buffers                6,695       4,728
clock tree                  1,150       1,150
total                       54,696      52,729
=========================== =========== ===========

Hold repair found 5,049 endpoints with hold misses at FF. Nearly all are
scan inputs fed straight from the neighbouring flop of a chain, which the
flow repairs with ``scan_en`` left free so that shift mode holds too; the
rest are macro inputs, which the views give 50 ps of hold. The platform's ``*xp*`` pattern in ``DONT_USE_CELLS``
also bars the HB delay cells, so the repair used chains of BUFx2. This run
repeated only the clock tree stage of ``cts-n8-r1`` (same placement, same
hooks) with the pattern narrowed to every ``*xp*`` family except HB. Repair
then placed one HB4xp67 at almost every endpoint:

::

  [INFO RSZ-0046] Found 5049 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4728 hold buffers.
  clock_skew: axi_clk against core_clk -9.7 ps at SS, limit 30 ps

With delay cells, 8 lanes come to about 52,700 instances after the tree, and
7 lanes to an estimated 47,700 to 48,300 (the placed count of
``place-n7-r1`` with the same tree and a hold repair scaled by its macro
inputs and flops). The two are about equally far from 50,000 within the
accuracy of that estimate, so ``N_LANES`` stays 8. The
routed run ``route-n8-r1`` was started before this result and still uses
BUFx2 for hold. The narrowed pattern is the next change to the flow.

Not run: routing of the delay-cell tree, and its setup and hold after
routing.
