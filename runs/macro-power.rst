macro-power: regfile power on the all-distinct stream
=====================================================

On the all-distinct stream every regfile draws about 6.13 mW against its
3.0 mW budget, and 5.38 mW of that is the clock pins of one read and one write
in every cycle. Three ways to lower the figure were examined at commit
``5506901``. Each change was made in a scratch copy of the RTL,
``scripts/macro_power.py``, the testbench and the two streams, outside the
repository, and the harness was run from the root of each copy:

::

  WORK_DIR=$PWD/work python3 scripts/macro_power.py

The copies of the script build with ``-j 3`` instead of 4, which does not
change the figures. Every figure below is an estimate from the typical-only
macro views, the worst macro of its kind.

================================== ======== ======== ============ ============
Copy                               Workload Workload All-distinct All-distinct
                                   regfile  store    regfile      store
================================== ======== ======== ============ ============
design as frozen                   1.44 mW  0.48 mW  6.13 mW      0.13 mW
clock gate enables tied high       5.68 mW  2.86 mW  6.15 mW      2.82 mW
write of an unchanged word dropped 1.43 mW  0.48 mW  6.12 mW      0.13 mW
================================== ======== ======== ============ ============

The design as frozen ends with:

::

  FAIL macro_power: 8 macros over budget in estimates from typical-only views, worst per stream: workload regfile 1.44 mW, store 0.48 mW; all-distinct regfile 6.13 mW, store 0.13 mW

Clock gates
-----------

With the enables of the three ``clock_gate`` instances in ``sram_regfile`` and
``sram_store`` tied high, every macro clock pin toggles in every cycle. The
gates save 4.24 mW a regfile and about 2.4 mW a store on the workload. On the
all-distinct stream a regfile is accessed on both ports in every cycle of the
window except about 15, so the gates save only 0.02 mW there. Both runs gave
the stream's rates exactly:

::

  macro_power: 0 of 8 results differ from the stream's rates
  g_lane[0].u_lane.u_regfile             rclk         8029   2.690
  g_lane[0].u_lane.u_regfile             wclk         8029   2.690
  g_lane[0].u_lane.u_regfile             total               6.148     3.0  FAIL

Longer skip and combining windows
---------------------------------

A read is skipped, and writes combine, only while a copy of the word is held
in flops since its last use. The lane holds the words of its last few bins,
and no word of the all-distinct stream returns within 8 bins, so a longer read
skip or combining window saves nothing until it holds more words than that.
This was not built. Instead the word order of each stream was replayed through
a store of the most recently used words, counting the bins whose word was
still in it:

============================ ============ ========
Words held in flops per lane All-distinct Workload
============================ ============ ========
8                            0.0%         76.9%
16                           0.5%         85.6%
32                           3.3%         92.3%
64                           14.9%        92.3%
108                          53.8%        92.3%
128                          96.8%        92.3%
============================ ============ ========

On the all-distinct stream a word returns after 9 to 254 bins, 127.6 on
average. A regfile reaches 3.0 mW only when about half of the bins are served
from flops, which needs about 108 words a lane, close to the 7,168 flops of
the whole context set.

Unchanged words
---------------

An update leaves a context unchanged only when both estimators already sit
within one step of the bound that the bin's value pulls them to. The changed
lane marks a bin whose state came from the regfile read and whose update
equals it, keeps one such flag for each half of the combining word, and drops
the regfile write when every valid half is unchanged. The forward paths and
the flush register are untouched, because the dropped data equal the array.
Bins that took their state from a forward path are never marked, so the count
on the workload is a lower bound. On the all-distinct stream every bin reads
the regfile, and the count there is exact. The last line below is from the
workload:

::

  macro_power: lane 0, 29 of 4000 updates unchanged, 29 of 4000 word writes dropped
  macro_power: lane 2, 16 of 4000 updates unchanged, 16 of 4000 word writes dropped
  macro_power: lane 0, 79 of 6110 updates unchanged, 51 of 2827 word writes dropped

On the all-distinct stream 0.4 to 0.7% of the writes were dropped and the
worst regfile fell from 6.130 to 6.118 mW. On the workload 1.8 to 2.8% of the
lane writes were dropped and the worst regfile fell from 1.438 to 1.427 mW.
The harness gave the stream's rates exactly, and the twelve bench tests built
from this copy all passed. The gain does not pay for a 24-bit compare and four
flops in each lane, whose power the harness does not count.

Not tried: holding the context set in flops, which the arithmetic above rules
out on area (about 2,090 um2 of DFFHQNx1 a lane against 281 um2 for the
macro). Anything that lowers the bin rate of a lane was also left out, because
it would change the interface. The scratch copies were neither synthesized nor
timed. The compare of the unchanged-word copy hangs off the end of the update
loop, and its slack was not checked.
