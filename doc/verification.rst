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
of 7 cycles). It has 12 runs, each ending ``BENCH PASS``:

================== ================================================================
Run                What it covers
================== ================================================================
workload           every lane streaming with restores and commits between
                   candidates; prints ``FIGURE lane_bins_per_cycle``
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
                   register, DECERR and SLVERR, a write and a read in one cycle
init_during_copy   init writes issued while a full copy runs
core_reset         core reset in mid-traffic and mid-copy, offers around it
axi_reset          AXI reset in mid-traffic, offers and accesses around it
random             a seeded random mix
saturation         one candidate long enough to saturate the rate
================== ================================================================

``tests/cases/distinct.txt`` is not a bench run. It is the all-distinct-context
stream that the macro power script reads.

Coverage and mutants
--------------------

``make mutants`` runs the sign-off tool's coverage and mutant checks on the
bench. The runs cover 97.5% of the RTL's lines and 97.8% of its branches, and catch
27 of 30 mutants over all modules (3 more proved equivalent) and 20 of 20 in
control logic (2 more proved equivalent, 1 set aside by the tool's rule for
macro pins).

The surviving mutants, and why each is still standing:

* The rate clear on a ``last`` bin (``update_lane``) stuck off. A restore,
  which always comes before a lane's next candidate, clears the rate too, so
  no input sequence shows the difference.
* The write-address register of ``axi_regs`` reloaded while a read is in
  progress. A master that keeps to AXI holds ``s_axi_awaddr`` stable while
  ``s_axi_awvalid`` is high, so the bench cannot show it.
* A copy read enable of one lane stuck high (``copy_engine``). It adds regfile
  reads that no output uses, so it changes only power.

A mutant in the lane's hold handling survived until the ``race`` operation was
added to the hazards run. It offers a candidate's first bin 0 to 5 cycles
after a restore of the same lane is accepted, and checks the rate of whichever
order the ports show (18 races, 12 won by the bin and 6 by the command).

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

* The freeze ECO's function is checked only on its patched RTL so far
  (``eco/apply.sh``, then ``eco/porphyry-eco-rtl.toml``). In that revision the
  ``slices`` run ends with the ``FREEZE`` checks and ``errors`` probes 0x024
  for DECERR, and all 12 runs pass. The netlist change on the routed database
  is not built yet.
* A frozen bin sets no dirty bit, so ``COPIED`` is not read while a group is
  frozen in the ECO's ``slices`` run.
* The model works at the transaction level, so ``STATUS`` is checked only at
  ``sync`` points, and the effect of a core-side access cut off by a core reset
  is not checked.
* The macro models are the project's own, written from typical-only views.
* Gate-level simulation, the scan shift through the final netlist and the
  four-state simulation run only in ``make signoff``, not in CI.
