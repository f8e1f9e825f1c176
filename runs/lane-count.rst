Lane count
==========

``N_LANES`` moves the area and is set from the first synthesis to bring the
design nearest 50,000 instances. Instances are counted as every instance of
the database except fill and decap cells, so taps, clock tree and repair
buffers count. The RTL was synthesized and placed at 6 lanes (commit
``d6edc9a``) and at 7 and 8 lanes (commit ``3266c24``, which adds the
``COPIED`` counter and little else).

======= ========== ================= ========== =============== ==========
N_LANES Synthesis  Placed instances  Taps       Core (um)       Setup WNS
======= ========== ================= ========== =============== ==========
6       33,814     36,790            4,348      164.75 x 117.72 +123.3 ps
7       39,067     42,256            4,697      171.29 x 122.31 +113.6 ps
8       43,429     46,845            5,123      177.01 x 126.63 +80.9 ps
======= ========== ================= ========== =============== ==========

The clock tree, post-tree repair and hold buffers come on top of the placed
count. From the 6,400 flops at 8 lanes and the hold repair of comparable
ASAP7 blocks, about 3,000 to 4,000 more instances are expected, which puts
8 lanes at about 50,000 and 7 lanes at about 46,000. ``N_LANES`` is therefore
8, with 20 macros.

.. image:: place-n8-r1.png

At 8 lanes the eight strips still fit one row: the outline grows with the
cell area, so each strip is 22.1 um wide, of which 8.4 um is the regfile. The
plan's second row of lanes was not needed. The update loop keeps 245.7 ps of
setup slack at placement in its worst lane (``scripts/report_loop.tcl``),
well above the 50 ps kept for the freeze qualifier.

::

  loop: lane 5 slack   245.7 ps
  loop: worst slack 245.7 ps over 8 lanes, against the 50 ps kept for the freeze qualifier

The count is confirmed on the routed database by the instance count script.
