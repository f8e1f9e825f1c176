core-reset-order: a read held off by a core reset no longer blocks the write behind it
=====================================================================================

The access state machine of ``axi_regs`` went from IDLE to READ_ACCEPT as
soon as it saw ``s_axi_arvalid`` with ``s_axi_awvalid`` low, and left
READ_ACCEPT only on the read's handshake. During a core reset,
``s_axi_arready`` is held low for a core-side address, so the machine stayed
in READ_ACCEPT for the whole reset and never looked at the write channel. A
``SCRATCH`` write offered behind a ``STATUS`` read waited until after the
release, and a core-side write was served after the read that arrived
before it, although the interface has a read wait while ``s_axi_awvalid`` is
high.

Since commit ``60eeef7``, READ_ACCEPT drops ``read_ready`` when its read has
not been taken and ``s_axi_awvalid`` is high, and takes the write as IDLE
does (to WRITE_ACCEPT when ``s_axi_wvalid`` is also high, else to IDLE). A
read whose ``s_axi_arready`` is high is still taken in the cycle in which
``s_axi_awvalid`` rises. ``eco/rtl.patch`` was regenerated against the
mended file with the same hunks.

A directed scratch simulation of the timing below (not committed; core
cycles counted by its own counter, ``core_rst_n`` low from 1480 to 1694,
``STATUS`` read from 1493, write from 1497), before and after the mend:

=========================== ========================== ==========================
Write                       Before (``4d95e3d``)       After (``60eeef7``)
=========================== ========================== ==========================
``SCRATCH``                 read taken 1701, write     write taken 1501, OKAY
                            taken 1711, OKAY 1713      1503; read taken 1701
``SLICE_QP``                read taken 1701, write     write taken 1701, OKAY
                            taken 1711                 1707; read taken 1711
=========================== ========================== ==========================

Bench
-----

The ``core_reset`` run now ends with ``core_reset_read_write`` lines
(``doc/verification.rst``, Core reset with a read and a write): the long
``SCRATCH`` and ``SLICE_QP`` cases above and 304 timings of core resets of
1 to 8 cycles with a ``SLICE_QP`` write 0 to 3 axi cycles behind the read.
On ``axi_regs`` of ``4d95e3d`` the run fails on its first new line:

::

  BENCH FAIL write 004 of line 501 not taken one axi cycle after its valids were seen in cycle 8708 (cycle 8710, reading line 502)

With the two long cases replaced by a plain core reset in a scratch copy,
so that only the short resets remain, it fails on them too:

::

  BENCH FAIL read 00c of line 523 taken before the write 008, whose valids were seen from cycle 9124 (cycle 9126, reading line 525)

Run one line at a time in a scratch copy, 100 of the 304 short timings
served the read first on the old RTL, from 2 of 24 at 1 cycle to 23 of 52 at
8 cycles. With the mend, the bench passes (``make bench``, 16 of 16 items),
with 165 pairs served write first and 141 read first, every read served
first having been taken before or as ``s_axi_awvalid`` rose.

The ECO's bench carries the same lines ahead of its ``FREEZE`` section
(``eco/tests.patch``). It fails at line 501 in the same way with the
``eco/rtl.patch`` of ``4d95e3d`` and passes, 16 of 16 items, with the
regenerated patch.

Coverage and mutants, ``make ci-function`` on the mended RTL at
``9391db7`` on 6 threads: coverage passed (3 of 3 items), and 28 of 30
mutants and 20 of 20 in control logic were caught, with survivors 2 (the
rate clear on ``last``) and 22 (the copy read enable of lane 7 stuck at 1).

Not run here: the exact 32 timings of short resets in which the fault was
first seen are not reproduced one by one. The 304 timings offer the read in
every axi cycle from the reset's first cycle to 4 cycles after it, at every
gap of 0 to 3 axi cycles, which covers that sweep's range. The four-lane
build of the block was not simulated.
