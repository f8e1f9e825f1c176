Verification
============

Porphyry-CRE is verified against its specification by a reference model, a
self-checking top-level testbench, two Murphi models and the sign-off tool's
own checks of the bench (coverage and mutants). This page says what each of
them covers, what was run, and what is known to be weak.

Reference model and vectors
---------------------------

``model/porphyry_model.py`` is a transaction-level model of the whole block:
bins, commands and init writes in, rates, results, error bits, counters and
store contents out. It keeps the contents as plain arrays, and runs the base
tag and dirty-bit rules beside them as a self-check, so that a copy rule that
would lose a word shows as a difference between the two. Run it alone for its
self-check (``python3 model/porphyry_model.py``).

``model/gen_cases.py`` writes the vectors in ``tests/cases/`` in the format of
``tests/cases/format.rst``. While it writes them it replays the copy cases
against deliberately faulty models (an init write that keeps the tag of
``entry[0]``, store dirty bits written to the wrong store, an extra lane dirty
bit, a union that takes the wrong lane's dirty bits) and stops if any of them
goes unseen by the vectors.

Testbench
---------

``tb/porphyry_tb.sv`` is written from the specification and the interface. It
drives every port as the encoder would, checks every result, AXI response and
read value, and checks the port rules every cycle (``bin_ready`` after a
``last`` bin, ready outputs during and around each reset, the result latency
of 7 cycles). While a valid input is low, the bench drives random values on
its address and data buses (``s_axi_awaddr``, ``s_axi_wdata``, ``s_axi_wstrb``,
``s_axi_araddr``, ``bin_data`` and ``cmt_data``), new ones in every cycle of
its clock, as AXI and the interface allow. It has 12 runs, each ending
``BENCH PASS``:

================== ================================================================
Run                What it covers
================== ================================================================
workload           every lane streaming with restores and commits between
                   candidates; prints ``FIGURE lane_bins_per_cycle`` and the
                   full-load window, and fails without 100 cycles of full load
hazards            same-context bins at distances 1 to 4, the other context of the
                   same word, runs on one word, idle gaps of 0 to 5 cycles, and
                   races between a restore and a lane's first bin
treewalk           child entry, siblings, return up a level, next CTU, all six levels
broadcast          restores to several lanes, dirty-only and full copies, a chain of
                   dirty copies through the levels
slices             two slices of different QP with no reset between, init rewrites
                   of all and of a few words
backpressure       ``res_ready`` held low across several lanes' ``last`` bins
errors             malformed commands, idle-lane commands, level mismatch, every
                   register, DECERR and SLVERR, a write and a read in one cycle, a
                   read followed by a write in the next axi cycle
init_during_copy   init writes issued while a full copy runs
core_reset         core reset in mid-traffic and mid-copy, offers around it, and a
                   read of ``STATUS`` held off by core resets of 1 to 8 and 214
                   cycles with a write behind it, served first
axi_reset          AXI reset in mid-traffic, offers and accesses around it
random             a seeded random mix
saturation         one candidate long enough to saturate the rate
================== ================================================================

Full-load window
~~~~~~~~~~~~~~~~

Power is signed off at the stated throughput, so the ``workload`` run finds
the longest stretch of consecutive cycles in which every lane accepts a bin
of a candidate (``bin_valid`` and ``bin_ready`` high on all 8 lanes) and
prints it as figures. A cycle runs from one rising edge of ``core_clk`` to the
next, and its bins are taken at the later edge, so the window starts at the
edge before the stretch's first accepting edge and ends at its last. A power
window over ``[full_load_from_ns, full_load_to_ns]`` therefore holds exactly
``full_load_cycles`` clock periods. ``workload_from_ns`` and
``workload_to_ns`` bound the window of the macro power script, from the cycle
of the first accepted bin to the edge that takes the last result. The run
fails if the stretch is shorter than 100 cycles.

================================ ===========
Figure                           ``workload``
================================ ===========
``full_load_cycles``             302
``full_load_from_ns``            4352.500
``full_load_to_ns``              4654.500
``workload_from_ns``             2090.500
``workload_to_ns``               17012.500
================================ ===========

The stretch lies in the first candidate round at level 1, after the restore
of every lane from ``entry[1]``, where all eight candidates start in the
same cycle and the shortest has 302 bins. Note that the lane pipeline runs
up to five cycles behind acceptance, so the first cycles of the window still
fill the pipeline, and the last bins' regfile writes fall after it.

Core reset with a read and a write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``core_reset`` run ends with ``core_reset_read_write`` lines, each a core
reset with a read of ``STATUS`` offered in or after it and a write offered 0
to 3 axi cycles behind the read. While the reset holds the read off, the
write must not wait for it:

* a ``SCRATCH`` write behind the read in a 214-cycle reset, which must be
  taken one axi cycle after its valids and answered during the reset, while
  the read is served after the release;
* a ``SLICE_QP`` write in the same place, held off with the read and served
  before it after the release;
* ``SLICE_QP`` writes behind reads in resets of 1 to 8 cycles, with the read
  offered in every axi cycle from the first cycle of the reset to 4 cycles
  after it, in both phases of ``axi_clk`` and with each of the 4 gaps (304
  timings).

The bench requires the write to be taken no later than the read whenever
``s_axi_awvalid`` was high before the read was taken. The ``STATUS`` read
returns 0 after the reset, since every lane is idle. The short resets write
the reset value of ``SLICE_QP``, so that a write that the reset cuts off with
SLVERR leaves the same register as one that completes.

``tests/cases/distinct.txt`` is not a bench run. It is the all-distinct-context
stream that the macro power script reads.

Coverage and mutants
--------------------

``make mutants`` runs the sign-off tool's coverage and mutant checks on the
bench. The check draws 30 mutants over all modules and 20 more in control
logic.

================================ ============ ===========
Figure                           Before       Now
================================ ============ ===========
Lines covered                    97.5%        97.5%
Branches covered                 97.8%        97.8%
Mutants caught, all modules      27 of 30     28 of 30
Mutants caught, control logic    20 of 20     19 of 20
================================ ============ ===========

The earlier figures are those of the run that added the ``race`` operation.
In both runs 3 more mutants over all modules and 2 in control logic were
proved equivalent and replaced. In the earlier run the tool set one more
control mutant aside by its rule for macro pins, and in the current run that
same mutant survives (see below).

With the core reset reads and writes in the bench and the mend of
``axi_regs`` of commit ``60eeef7``, the check (``--only coverage,mutants`` on 4
threads) gave 98.1% of lines and 98.1% of branches, 28 of 30 mutants over all
modules and 20 of 20 in control logic. The two survivors are the rate clear
on ``last`` and the copy read enable of lane 7 (both described below), and the
command mask loaded while idle was proved equivalent in that run.

The write-address register of ``axi_regs`` reloaded while a read is accepted
(``state[1]`` stuck at 0 in the address load) is now caught by the ``errors``
run. It survived because the bench never offered a write while the register
block was taking a read. The run now issues a read of a core-side register
and offers a write in the next axi cycle (``axi_read_write``), so the
mutant's address follows the write bus and the read returns the wrong
register. Random values on the idle AXI buses alone do not catch it, because
the reload needs ``s_axi_awvalid`` and ``s_axi_wvalid`` high. This was checked
on a copy of the RTL with the mutant written in by hand.

The surviving mutants, and why each is still standing:

* The rate clear on a ``last`` bin (``update_lane``) stuck off. The rate
  register then keeps the candidate's sum after ``price_last`` instead of
  zero. The sum reaches a port only through the result slot, which is loaded
  from ``rate_total`` in the ``price_last`` cycle itself, before the clear.
  After the ``last`` bin the lane is draining or done, ``open_next`` is low and
  no bin is accepted, so ``price_body`` stays low and the rate is never read
  again until the lane is bound. Only ``restore_done`` binds a lane, and it
  clears the rate in the same edge. A command waits while its lanes are
  streaming or draining, so ``restore_done`` always comes after the
  ``price_last`` edge. A core reset clears the rate as well. No input
  sequence therefore shows the difference.
* A copy read enable of one lane stuck high (``copy_engine``,
  ``lane_copy_read_enable[7]``). While lane 7 is held by a copy, its regfile
  is then read in every cycle at the copy engine's current address. The copy
  engine samples a source lane's read data only in the cycle after its own
  read, when the address is the same, and the lane's stage-2 select uses the
  read data only for a bin whose own read was enabled, and no bin is in the
  lane while the copy engine owns its regfile. The extra reads only add
  power. The sign-off
  tool does not let the bench reach inside ``dut``, and the netlist that
  gate-level simulation runs has no such hierarchy, so the bench has no probe
  on the regfile pins and no count of reads to compare with ``COPIED``.
* The command register's load in ``version_manager`` stuck on in the idle
  state (``'cmt_valid && cmt_ready'`` stuck at 1 for ``command_mask``). The
  mask then follows ``cmt_data`` in every idle cycle. Every command loads it
  again in its acceptance cycle, and nothing reads the mask before the next
  state, so no output changes. The tool set it aside while the bench held
  ``cmt_data`` at the last command. Now that ``cmt_data`` is random while
  ``cmt_valid`` is low, the mask differs inside the block while idle, the
  tool's proof is not decided in time, and the mutant stays a survivor.

A mutant in the lane's hold handling survived until the ``race`` operation was
added to the hazards run. It offers a candidate's first bin 0 to 5 cycles
after a restore of the same lane is accepted, and checks the rate of whichever
order the ports show (18 races, 12 won by the bin and 6 by the command).

Freeze ECO tests
----------------

The ECO's tests are in ``eco/tests.patch``, which applies after
``eco/rtl.patch`` with no fuzz and adds the ``FREEZE`` register to the model
(``Porphyry(eco=True)``), the generator's ECO sections, the bench's write-wait
check and the regenerated vectors. Run ``eco/apply.sh`` and then the command at
the top of ``eco/porphyry-eco-rtl.toml``. In the patched copy the generator
writes the ECO revision's files, and ``--base`` gives the base files. The 12 runs stay
the same, and four of them carry the ECO checks:

================== ================================================================
Run                ECO checks
================== ================================================================
slices             fields and byte strobes of ``FREEZE``. A frozen group priced and
                   not updated, followed by a commit and a save whose frozen
                   contexts are later priced unfrozen. A frozen context revisited 1,
                   2, 3, 4, 5, 6 and 8 cycles later over frozen bins, free bins or
                   an idle wait, and its other half. Free contexts revisited over
                   frozen bins. Group and enable changed between candidates.
                   ``FREEZE`` written while every lane streams (enable, disable,
                   enable again and a new group) and while short candidates drain.
                   A new slice with a group frozen, and a core reset when quiet.
core_reset         a core reset in mid-traffic with group 9 frozen and a
                   ``FREEZE`` write waiting, a read of ``FREEZE`` as the first
                   access after the reset, then candidates priced unfrozen
axi_reset          an AXI reset in mid-traffic with group 3 frozen and a
                   ``FREEZE`` write waiting, which the reset drops. A read of
                   ``FREEZE`` as the first access after the reset, then candidates
                   still priced frozen
errors             0x024 probed for DECERR, since 0x020 is ``FREEZE``
================== ================================================================

Every candidate in these sections is redrawn until its rate differs under the
other ``FREEZE`` value, so a lane that takes the wrong value fails. The bench
fails if a ``FREEZE`` write is answered OKAY while it still sees a lane
streaming, or within 6 cycles of a lane's ``last`` bin, and it prints how long
each write issued behind the lanes waited (6 to 632 cycles in ``slices``).
``STATUS``, ``BINS``, ``COMMANDS``, ``COPIED`` and ``FREEZE`` are read after
each frozen section, so ``COPIED`` also checks that a frozen bin sets no
dirty bit.

The patched ``core_reset`` run keeps the base's reads and writes around core
resets ahead of its ``FREEZE`` section, with the same vectors.

All 12 runs pass on the patched RTL, and the base bench passes on the base
RTL. The new checks were seen to fail on these copies:

============================================= ==============================================
RTL                                           First failure
============================================= ==============================================
base                                          ``slices``, ``core_reset`` and ``axi_reset``:
                                              ``FREEZE`` answered DECERR
patched, FREEZE write wait removed            ``slices``, ``core_reset``, ``axi_reset``:
                                              FREEZE write answered while a lane streams
patched, ``!update_frozen`` off ``fwd_sel``   ``slices``, ``axi_reset``: wrong rate
patched, ``!update_frozen`` off ``store_we``  ``slices``, ``axi_reset``: wrong rate
patched, frozen read not forced               ``slices``, ``axi_reset``: wrong rate
============================================= ==============================================

Murphi models
-------------

``make model`` builds and runs two models with Debian's ``rumur``, each within
five minutes on four threads. ``model/murphi/README.rst`` says what they leave
out and lists the broken variants that each must fail.

* ``version_commands`` checks the commands, lane states, holds, base tags,
  dirty bits and init writes at 2 lanes, one level and one word: every copy
  leaves its destinations equal to its source, every valid tag's claim holds,
  and no command waits forever once the lanes stop streaming.
* ``lane_pipeline`` checks one lane cycle by cycle: forward register,
  stage-4 bypass, combining word, flush register, read skip and the copy
  engine's access, with a freeze bit for each context group that changes
  only while the lane is empty, as the freeze ECO's write wait gives.

Known weaknesses
----------------

* The freeze ECO's sign-off runs the patched bench on the patched RTL, its
  coverage and mutants, and the bench on the ECO's final netlist
  (``eco-r5`` to ``eco-r8``). Two of its mutants survive in every run, both
  extra regfile reads that the ports do not show: the copy read enable of
  lane 7 stuck at 1, as in the base, and the ECO's ``read_request`` of lane 5
  stuck at 1. The bench may not reach inside the design, so it cannot count
  the reads. Two more, the rate clear on ``last`` and the command mask
  loaded while idle (both described above), are replaced in some runs and
  survive in others, as the tool's proof decides in time or not: the ECO's
  counts were 29 of 30 and 19 of 20 in ``eco-r5``, 28 and 19 in ``eco-r6``,
  29 and 18 in ``eco-r7``, 28 and 19 in ``eco-r8``, 29 and 19 in its
  release run ``release-r4``, 29 and 19 in ``eco-r9``, 28 and 19 in
  ``eco-r10`` (survivors 2, 22 and 100) and 28 and 19 (the same survivors) in ``eco-r11``,
  with the mended register block. The base's counts were 28 of 30 and 19 of
  20 in ``signoff-r8`` and its release run ``release-r5``, with survivors 2,
  23 and 108, and 28 of 30 and 20 of 20 in ``signoff-r9`` and
  ``signoff-r10``, with survivors 2 (the rate clear on ``last``) and 22 (the
  copy read enable of lane 7).
* A first bin offered while a ``FREEZE`` write waits can take either value,
  and no run offers one, so that race is not tested.
* The ``FREEZE`` writes that a reset cuts off rely on 300-bin candidates
  still streaming when the reset arrives. A change of the lanes' timing could
  let such a write complete, and the run would then fail on a rate or on the
  register's value rather than pass.
* Mutants that only add regfile or store reads cannot be caught, because the
  bench sees only the ports. An assertion in the RTL does not help either:
  on a scratch copy with ``assert ($onehot0(lane_copy_read_enable))`` in
  ``copy_engine``, which the copy read enable of lane 7 stuck at 1 breaks at
  every copy from another lane, the bench passed and the mutant check
  (``--only bench,mutants`` at commit ``6380bfd`` plus that line) still
  listed the mutant as a survivor. The mutants are simulated on Yosys's
  model of the mutated design (``mutated.v`` in the check's logs), which
  holds no assertion. The copy was not committed.
* The model works at the transaction level, so ``STATUS`` is checked only at
  ``sync`` points, and the effect of a core-side access cut off by a core reset
  is not checked.
* The macro models are the project's own, written from typical-only views.
* Gate-level simulation, the scan shift through the final netlist and the
  four-state simulation run only in ``make signoff``, not in CI.
