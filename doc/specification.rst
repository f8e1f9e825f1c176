Porphyry-CRE specification
==========================

Porphyry-CRE estimates the CABAC rate of the candidates that a VVC encoder's
multi-type-tree search evaluates. Each update lane holds one candidate's
context set, applies the standard two-window probability update to every
context-coded bin, prices the bin from a cost table and adds the cost to the
candidate's rate. A version manager keeps, for each of six tree levels, the
context state at entry to the node and the state of the best candidate so far,
and copies words between the lanes and these level stores when the search
moves through the tree.

The block is one flat level, ``porphyry``, built on ASAP7 at 1.0 GHz. The
ports, the bin and command formats and the registers are listed in
:doc:`interface`. This document describes the behaviour behind them and
derives the sizes and margins of the implementation.

The RTL is frozen from the commit that fixes the outline (see `Floorplan`_).
A later RTL change needs a reason from a report, a review or a failing test.

Units
-----

============================ ==================== ===============================================
Unit                         Module               Contents
============================ ==================== ===============================================
Bin intake (one per lane)    ``bin_intake``       capture register, registered ``bin_ready``
Update lane (``N_LANES``)    ``update_lane``      pipeline, forward register, write history,
                                                  combining word, cost table, rate accumulator,
                                                  dirty bits, one ``fakeregfile_128x64``
Version manager              ``version_manager``  command decoder, copy engine, store dirty bits,
                                                  base tags, twelve ``fakeram7_128x64``
Context initializer          ``context_init``     initial estimators from slice QP
Register block               ``axi_regs``         AXI4-Lite slave on ``axi_clk``, core-side
                                                  registers and the request bridge
Result merge                 ``result_merge``     age order of the lanes' result slots
============================ ==================== ===============================================

``N_LANES`` is a parameter of the top from 4 to 8. It was chosen at the first
synthesis to bring the design nearest 50,000 instances, which gave 8 lanes and
20 macros (``runs/lane-count.rst``). SRAMs, clock gates and reset synchronizers are
instantiated only through the wrappers ``sram_regfile``, ``sram_store``,
``clock_gate`` and ``reset_sync``.

Normal operation
----------------

A search node at level *d* starts with ``RESTORE_ENTRY d`` to the lanes that
will price its candidates. Each restored lane is bound to level *d* and holds
``entry[d]``. The binarizer then streams each candidate's context-coded bins
into its lane, one bin per cycle, and marks the candidate's final bin with
``last``. The lane returns ``{candidate, rate}`` on the result port a fixed
number of cycles after ``last``. The RDO controller compares the rates, and
sends ``COMMIT d`` naming the winning lane, which copies the winner's context
set into ``best[d]``.

Before the search descends into a child node, ``SAVE_ENTRY d+1`` copies the
context set that the child starts from into ``entry[d+1]``. When the search
returns up a level it continues from ``RESTORE_BEST d``. At the start of a
slice the host writes the 128 words of the init window. Each write computes
two contexts' initial states from slice QP and writes them into
``entry[0]``.

Context state
-------------

A context is 28 bits, and two contexts share one 64-bit word. The word
address is ``ctx[7:1]`` and ``ctx[0]`` selects the half.

=========== ================ ==========================================
Word bits   Field            Meaning
=========== ================ ==========================================
9:0         ``state0``       even context, 10-bit estimator (pStateIdx0)
23:10       ``state1``       even context, 14-bit estimator (pStateIdx1)
27:24       ``shift_index``  even context, window index (shiftIdx)
55:28       (same layout)    odd context
63:56                        written as zero
=========== ================ ==========================================

Update
~~~~~~

Each bin updates its context as in the VVC standard (ITU-T H.266, clause
9.3.4.3.2.2)::

  shift0 = (shift_index >> 2) + 2
  shift1 = (shift_index & 3) + 3 + shift0
  state0 = state0 - (state0 >> shift0) + ((1023 * bin) >> shift0)
  state1 = state1 - (state1 >> shift1) + ((16383 * bin) >> shift1)

``shift_index`` is not changed by a bin.

Cost
~~~~

The combined probability of a bin of value 1 is
``probability = (state0 << 4) + state1``, a 15-bit value in units of
2\ :sup:`-15`, taken from the state before the bin's update. Its upper seven
bits index the cost table::

  index = probability[14:8]
  cost  = bin ? table[index] : table[127 - index]
  table[i] = round(2048 * -log2((i + 0.5) / 128))

The table therefore holds costs in fractional bits with 11 fractional bits
(1 bit = 2048). Its largest entry is ``table[0] = 16384`` and its smallest
``table[127] = 12``. The generator is ``model/cost_table.py``, which also
writes the RTL ROM ``rtl/cost_table.sv``.

Rate scale
~~~~~~~~~~

The rate is 29 bits. The scale of 11 fractional bits was chosen so that a
candidate of 16,384 bins at the largest cost reaches exactly
``16384 * 16384 = 2^28``, half the rate's range, and cannot saturate. Twelve
fractional bits would give exactly ``2^29`` and overflow. A candidate that
exceeds ``2^29 - 1`` saturates at that value.

Initialization
~~~~~~~~~~~~~~

Each context's initial state follows the VVC standard (clause 9.3.2.2), from
its 6-bit init value and ``SLICE_QP``::

  slope  = (init_value >> 3) - 4
  offset = (init_value & 7) * 18 + 1
  pre    = clip(1, 127, ((slope * (qp - 16)) >> 1) + offset)
  state0 = pre << 3
  state1 = pre << 7

The shift by one is arithmetic. ``qp`` is ``SLICE_QP``, from 0 to 63.

Update lane
-----------

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which a bin is accepted (``bin_valid && bin_ready``).
Once accepted, a bin always completes in fixed cycles, so the only flow control
is at acceptance.

===== ======== ========================================================================
Cycle Stage    Work
===== ======== ========================================================================
0     accept   ``bin_intake`` captures the 16-bit payload
1     read     word address to the regfile read port, hazard compare against stages 2 to 4
2     data     read data arrives, half selected, bypass from stage 4, the combining word
               and the last flushed word
3     update   forward select, update into the forward register, probability of the
               pre-update state
4     write    ``store_we``, merge into the combining word or flush, dirty bit, cost lookup
5     price    cost added to the rate; a ``last`` bin's sum enters the result slot
===== ======== ========================================================================

The update loop closes in one cycle from the forward register back to the
forward register. A bin at distance 1 on the same context (accepted in the
cycle after its source) takes the forward register (``fwd_sel``). A bin at
distance 2 takes its source's update from stage 4 in its own stage 2. Any bin
whose context half is held in the combining word takes it from there, and a
bin whose word was flushed to the regfile at the same edge as its own read
takes it from the flush register. Every bypass is qualified by the source's
``store_we``, so that an update that is not stored is never forwarded. The
forward select and the store write enable are single named nets in each lane
(``fwd_sel``, ``store_we``) that survive synthesis.

No sequence of bins ever stalls a lane. The regfile read returns the old word
when it is read and written at the same edge.

Write combining
~~~~~~~~~~~~~~~

Each lane holds one combining word: a word address, 56 bits of data and a
valid bit for each half. A stored update (``store_we``) into the combining
word's address merges into it. A stored update into any other word flushes the
combining word to the regfile with the mask of its valid halves and starts a
new combining word. A cycle in which stage 4 stores no update flushes a valid
combining word, so a lane's last write reaches the regfile two cycles after the
bin leaves stage 4 at the latest. A run of bins on one word therefore writes
the regfile once.

Because a write can wait in the combining word for many cycles, the array is
current only for words that are not in the combining word. The stage-2 select
therefore takes, in priority order:

1. the stage-4 bin's update, if it is the same context and ``store_we`` is set;
2. the combining word's half, if its address and half match and the half is valid;
3. the flush register's half, if the word was written at the edge of this bin's read;
4. the regfile read data.

The stage-3 forward select takes precedence over all four.

Read skip
~~~~~~~~~

The regfile read is skipped (``read_enable`` low, so the read clock is gated)
when the stage-2 select will not use the read data: when the bin's context
matches the bin in stage 2, 3 or 4 (distances 1 to 3), or its half is valid in
the combining word. A source in stage 4 is in the combining word by the bin's
stage 2, and a combining word that is flushed at the bin's read edge is in the
flush register. The read enable is a single named net (``read_enable``), so
that the freeze ECO can force the read (see `ECO readiness`_).

Lane states
~~~~~~~~~~~

========== ==================================================================
State      Meaning
========== ==================================================================
idle       after a core reset, no context set
bound      restored, waiting for the first bin of a candidate
streaming  from the first accepted bin until ``last`` is accepted
draining   from the edge that accepts ``last`` until the result slot is filled
           and the combining word is flushed. The lane is done from cycle 6,
           counting the acceptance of its ``last`` bin as cycle 0
done       candidate priced, result slot written
========== ==================================================================

A lane accepts bins only while bound or streaming. ``bin_ready`` is a register,
and its next value is high only if all of these hold after the current edge:

* the lane is bound or streaming, counting a ``last`` bin accepted in the
  current cycle (which moves the lane to draining);
* the version manager does not hold the lane;
* the lane's result slot is empty;
* the core is not in reset and will not enter reset at the next edge.

A bin whose level differs from the level that its lane was restored to sets
the lane's bit in ``ERROR.level_mismatch``, and is still processed.

Rate and result slot
~~~~~~~~~~~~~~~~~~~~

The rate accumulator is cleared when the lane is restored and when a ``last``
bin's sum enters the result slot. Each bin's cost is added in stage 5. A
``last`` bin's sum, with the bin's candidate field, enters the lane's result
slot at the end of cycle 5.

Result order
~~~~~~~~~~~~

``result_merge`` keeps an age order over the result slots. Results leave in the
order in which their lanes' ``last`` bins were accepted, lowest lane first among
bins accepted in the same cycle. The output register holds one result, and
``res_valid`` is first seen in cycle 7 when no older result waits.

Version manager
---------------

Commands
~~~~~~~~

The commit port takes one command at a time. ``cmt_ready`` is low from the
cycle after a command is accepted until the command has completed, so each
command completes before the next starts.

=================== =================================================================
Command             Effect
=================== =================================================================
``RESTORE_ENTRY``   every lane in the mask gets ``entry[level]``, is bound to
                    ``level`` and clears its rate
``RESTORE_BEST``    every lane in the mask gets ``best[level]``, is bound to
                    ``level`` and clears its rate
``COMMIT``          ``best[level]`` gets the named lane's working set
``SAVE_ENTRY``      ``entry[level]`` gets the named lane's working set
=================== =================================================================

A command with a level above 5, a restore with an empty mask or a mask bit for
an absent lane, or a COMMIT or SAVE_ENTRY naming an absent lane, is malformed.
It is dropped and sets ``ERROR.bad_command``. A COMMIT or SAVE_ENTRY naming an
idle lane is dropped and sets ``ERROR.idle_lane``.

Restores take idle, bound or done lanes. COMMIT and SAVE_ENTRY take bound or
done lanes. A command waits while any lane it names is streaming or draining.
Restores leave the lanes bound. COMMIT and SAVE_ENTRY leave the lane's state as
it was.

Holding a lane
~~~~~~~~~~~~~~

Before a copy uses a lane's regfile, the version manager holds the lane, which
drops its ``bin_ready`` from the next cycle. Because ``bin_ready`` is a
register, the lane may still accept a bin in the cycle in which the hold is
raised. The version manager therefore checks the lane states after raising the
hold. If any named lane has become streaming or draining (a candidate of one
bin goes straight from bound to draining), it releases every hold and waits
again. The bin wins, and the command runs after that candidate
has drained.

Base tags and dirty bits
~~~~~~~~~~~~~~~~~~~~~~~~

Every lane and every store (an *object*) keeps 128 dirty bits and a base tag.
The tag is either invalid or names a root object. A valid tag states that the
object equals the root's contents at the moment the root was made, outside the
object's own dirty words. Roots are made only by a copy from an object whose
tag is invalid, and making a root at an object invalidates every other
object's tag that names it, so that all valid tags naming one root always
describe the same contents.

A copy from source *S* to destinations *D*:

1. is a full copy if *S*'s tag is invalid or any destination's tag differs from
   *S*'s, and a dirty copy otherwise;
2. moves all 128 words if full, otherwise the union of *S*'s dirty words and of
   every destination's dirty words;
3. if *S*'s tag is invalid, makes *S* a root: every tag naming *S* outside the
   copy is invalidated, and *S* and every destination get the tag *S* and no
   dirty words;
4. otherwise gives every destination *S*'s tag and *S*'s dirty bits.

After step 4 a destination equals *S*, and *S* equals its root outside its
dirty words, so the destination's new tag is true whether the copy was full or
dirty. Roots are therefore made only where a core reset, an init write or the
making of another root has left a source's tag invalid, and most copies within
a slice are dirty copies. The number of words moved is
counted in ``COPIED``.

A stored update of a lane's word sets that word's dirty bit. A core reset
invalidates every tag and clears every dirty bit. An init write to ``entry[0]``
invalidates ``entry[0]``'s tag, so the next copy from it is a full copy. This
replaces the plan's generation counters: a root is never named twice for
different contents, so no generation is needed, and a store that is overwritten
keeps its tag consistent by taking its source's tag and dirty bits (step 4).
Without step 4, a later dirty copy between objects with the same tag would
miss the words that the overwrite changed.

These rules are checked by the version-command model in ``model/``.

Copy engine
~~~~~~~~~~~

The copy bus is one 56-bit path in each direction with a register stage in the
spine. Store read data passes a 12-to-1 multiplexer to the lanes, and lane read
data an ``N_LANES``-to-1 multiplexer to the stores. Bits 63:56 are written as
zero. A restore to several lanes reads each source word once and writes it to
all of them.

The engine takes the words to move from a 128-bit mask, lowest word first, and
starts one word every other cycle, so every macro port is clocked at most every
other cycle. A full copy takes 256 cycles plus a few cycles of start and finish.
A dirty copy takes two cycles for each word moved.

Init writes
~~~~~~~~~~~

Each write to the init window is passed to the version manager, which writes
one word of ``entry[0]`` from ``context_init``. An init write is served between
commands, and also while a command is still waiting for its lanes to stop
streaming. Once a command has raised its holds, init writes wait until it
completes. When an init write and a command are both waiting, the init write
goes first. The AXI write response is sent once the word is written.

An init write invalidates only ``entry[0]``'s own tag. Other tags that name
``entry[0]`` as their root stay valid, because they describe the contents at
the time the root was made, and they are invalidated when the next full copy
from ``entry[0]`` makes it a root again. A dirty copy with no word to move still
completes, and a restore still binds its lanes.

Register block and clock crossing
---------------------------------

``axi_clk`` is ``core_clk`` divided by 2 with aligned rising edges, so all
paths between the domains are timed as synchronous and no synchronizer carries
data. ``ID`` and ``SCRATCH`` are held on ``axi_clk``. Every other register lives
on ``core_clk``, so that sticky errors and counters see every core cycle.

An AXI access to a core-side register is passed over a four-phase request. The
AXI side raises ``request`` with its address and data and holds it. The core
takes a request only on a rising edge of ``request`` that it sees while not in
reset, performs it once, and raises ``acknowledge`` with any read data. The AXI
side then answers on the AXI bus and drops ``request``, and the core drops
``acknowledge``. Every signal is a register held for at least one full axi
cycle, so neither side misses the other.

The core's edge detector resets to "request seen", so a request that was
already high when a core reset ended is never taken again. A request that the
AXI side withdraws (by an AXI reset) after the core has taken it still
completes in the core, without an acknowledge. An init write that waits behind
a copy has been taken by the core and completes. A ``FREEZE`` write that waits
for the lanes has not been taken and is dropped. The withdrawn request's answer
is never given to a later request, which receives its own. The core also tells
the AXI side that it is in reset (held at least two core cycles), and the AXI
side answers a request that is cut off by a core reset with SLVERR. Its effect
may or may not have taken place. The AXI side gates its ready outputs with a
copy of the in-reset flag registered on ``axi_clk``, to keep the output path
short, so a ready can stay high for one axi cycle after a core reset starts.
An access taken in that cycle is answered SLVERR, because the request checks
the flag itself. An AXI reset alone drops ``request``, which is
never a rising edge, so it creates no request.

Clocks, resets and modes
------------------------

========== =================================== ======= ========
Clock      Source                              Period  Mode
========== =================================== ======= ========
core_clk   port ``core_clk``                   1.0 ns  func
axi_clk    port ``axi_clk``, core_clk / 2       2.0 ns  func
scan_clk   ports ``core_clk`` and ``axi_clk``  10 ns   shift
========== =================================== ======= ========

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock, with 5%
derates early and late, and 10% on the macros, whose views are typical only.

ASAP7 has no scan flop with a reset pin, so every flop has a synchronous reset.
Each ``reset_sync`` samples its raw reset through two flops and a third that
drives the domain, so assertion and release both reach the domain on a clock
edge, and the clocks must run during reset. The second stage (``reset_next``)
is one cycle ahead of the domain reset, and every ready output is gated by
both, so that it is low in the cycle before the edge that clears the logic
behind it.

A core reset alone flushes the lanes, makes them idle, invalidates every tag,
empties the result slots and the merge, resets the core-side registers, and
holds ``bin_ready``, ``res_valid`` and ``cmt_ready`` low. Memory contents are
kept. While the core is in reset, ``axi_regs`` holds ``s_axi_awready`` and
``s_axi_arready`` low for addresses that reach the core. An AXI reset alone
returns ``ID`` and ``SCRATCH`` logic to its defaults, holds the AXI ready and
valid outputs low and withdraws any request, while the lanes keep streaming.

The ``axi_clk`` tree is matched to ``core_clk`` at the registers that cross
between the domains. The skew is the mean clock arrival of ``axi_clk`` at the
AXI-side registers that launch or capture a crossing path, less that of
``core_clk`` at the core-side ones, at SS, and must be within 30 ps. A chain
of buffers at the ``axi_clk`` root sets it. Each macro clock gate is an
ICGx8DC hung on the register tree of ``core_clk``, because an ICGx1 drives the
25 fF macro clock pin with about 280 ps of slew at SS. The RTL instantiates
ICGx1 through ``clock_gate``, and the flow sizes these gates up before the
tree is built.

The modes are ``func`` and ``shift``. Every flop is a scan flop (``SDFH``), in
8 chains stitched by location, none crossing between the two clock trees.
Register and macro clock gates take ``scan_en`` as their test enable.

Memories and power
------------------

Each lane keeps its context set in a two-port regfile (``fakeregfile_128x64``)
and each of the twelve level stores is a single-port SRAM (``fakeram7_128x64``).
The budget is 3.0 mW for each regfile and 2.0 mW for each store at full load.
Full load means every lane accepting one bin in every cycle, which is the most
a lane accepts, with the copy engine moving one word every other cycle as
designed. A regfile serves either its lane's bins or the copy engine, never
both in one cycle, so streaming is the full load of a regfile and copying the
full load of a store.

Each macro clock pin has its own clock gate (``clock_gate`` inside
``sram_regfile`` and ``sram_store``), enabled only in cycles that access the
port. Read skip, write combining and the pacing of the copy engine reduce the
accesses further.

You measure the macro power with ``make macro-power``
(``scripts/macro_power.py``). It simulates the RTL with the macro models and
prices every edge on every macro pin at that pin's Liberty energy, over the
window from the first accepted bin until the last result is taken. Both
streams are written by ``model/gen_cases.py``.

The workload stream (``tests/cases/workload.txt``, seed 101) sets a slice at
QP 32 and walks the tree for seven node visits of two or three rounds each.
Every round streams one candidate of 200 to 450 bins, back to back, into every
lane and commits the cheapest, and restores and entry saves run between the
rounds. A candidate draws its contexts from four groups of eight that every
candidate shares and three groups of its own, in runs of 2 to 12 bins on one
context, alternations of two contexts and short random picks. Each context has
a fixed probability of a 1. The lanes average about 0.39 bins a cycle over the
window.

The all-distinct stream (``tests/cases/distinct.txt``, seed 1313) sets a slice
at QP 32, restores ``entry[0]`` into every lane and then streams 4,000 bins
back to back into each of the eight lanes at once. Each lane takes the 128
words in a fresh random order every 128 bins, and an order whose first eight
words meet the last eight words used is drawn again, so no word comes back
within 8 bins of its last use. The generator fails if one does. The context
half and the bin value are random. Every lane streams one bin a cycle, which
is full load.

================ ====== ======== ============
Worst macro      Budget Workload All-distinct
================ ====== ======== ============
regfile (mW)     3.0    1.44     6.13
store (mW)       2.0    0.48     0.13
================ ====== ======== ============

A store meets its budget at full load from the Liberty alone. The copy engine
clocks it at most every other cycle, which is 1.35 mW on its clock pin, and
with 0.13 mW of leakage that leaves 0.5 mW for its other pins.

A regfile cannot meet its budget on the all-distinct stream. Each access
clocks one port through a rising and a falling edge at 1.345 pJ each, so a
bin that reads its context and writes its update costs 5.38 pJ on the two
clock pins. At one bin a cycle that is 5.38 mW, and 5.51 mW with the leakage,
before any address or data pin is charged (0.64 mW more on this stream). The
budget allows about 0.48 bins a cycle on this stream. Every design that reads
each bin's context from the regfile and writes its update back has this floor.

An access can only be saved when the word is still held in flops from its last
use. A lane holds copies of the words of its last few bins (stages 2 to 4, the
combining word and the flush register), and at least eight other words are
used between two uses of a word on this stream, so no read skip or combining
window of eight words or fewer saves a single access. The words come back
after 128 bins on average. A store of the most recently used words in flops
would have to hold about 108 of the 128 words in each lane to take the half of
the accesses that brings a regfile to 3.0 mW (``runs/macro-power.rst``). That
is nearly the whole context set, 7,168 flops a lane and 57,344 in the block,
which is more than the 52,646 instances of the routed design. The
DFFHQNx1 cells alone would take about 2,090 um2 a lane, against 281 um2 for
the regfile macro.

Both macro views are typical-only and the kit ships no usable behavioural
model, so ``rtl/models/`` holds the project's own, written from the LEF and
Liberty (synchronous read, read data 218 ps after the clock at the typical
corner). Every figure that depends on them is an estimate.

ECO readiness
-------------

The customer's context-group freeze adds a 4-bit group and an enable to the
core-side registers, written through the existing request path, so the ECO adds
no path between the clocks. In each lane it adds:

* a compare of the stage-1 bin's ``ctx[7:4]`` (net ``read_ctx``) with the
  group, registered with the bin as its frozen flag in stages 2 and 3;
* a gate on the D input of the ``store_we`` flop, fed by the stage-3 bin's
  frozen flag;
* a gate on the D input of the ``fwd_sel`` flop, fed by the same flag,
  because the stage-3 bin becomes the source of the forward at that edge;
* a gate on ``read_enable`` that cancels the read skip when the bin is frozen.

Gated at their D inputs, ``store_we`` and ``fwd_sel`` have in every cycle the
value that a gate on their outputs, fed by a stage-4 flag, would give them.
This saves the stage-4 flag in each lane, and it keeps the qualifier off the
update loop and off the large fanout of ``store_we``.

A frozen bin therefore reads the regfile, is priced from the state before it,
and neither stores nor forwards its update. A later bin on the same context
takes its state from the older bins that did store, or from the array.

A ``FREEZE`` write waits in the core register block until no lane is
streaming or draining, so every bin in flight on one context carries the same
frozen flag. Without the wait, a frozen bin right behind a bin that is not
frozen would pass the older state in its stage-2 base state to the next bin,
whose forward is then cut, and that bin would lose the older bin's update.
With one flag per context, the read skip needs to be cancelled only for the
frozen bin itself. The lane pipeline
model checks the three gates with the flag changing only while the lane is
empty, and fails when the read skip is kept for a frozen bin or when the flag
may change in any cycle.

The core register block decodes the wait from bit 1 of each lane's state,
which is set in streaming and draining only.

The base keeps the nets ``fwd_sel``, ``store_we``, ``read_enable`` and
``read_ctx`` named through the flow (the placer would otherwise remove the
synthesis buffer that carries the name of ``fwd_sel``), keeps 50 ps of setup
slack on the update loop, leaves free sites near each lane's update logic, and
writes its scan chain order, so that the ECO can stitch its flops into the
nearest chain. The ECO finds the ``store_we`` and ``fwd_sel`` flops by their
instance names.

The ECO may add at most 150 instances. The estimate below is taken from the
routed base. Every new flop is an SDFHx1 stitched into a chain, and 3,812 of
the base's 6,434 scan inputs carry a hold buffer, so each new chain link, and
each link from a flag flop straight to the next, is counted at 0.6 of a
buffer. The five ``FREEZE`` nets run about 155 um from the core registers, at
(110, 78) um, to the read stages of the lanes between x = 16 and 130 um, and
are counted at two buffers each.

================================================== =====
Added cells                                        Count
================================================== =====
flag flops, two in each lane                       16
group compare with the enable, five in each lane   40
read force, one in each lane                       8
gates on the ``store_we`` and ``fwd_sel`` D inputs 16
hold buffers on 24 new links in the lanes          15
``FREEZE`` flops                                   5
write, strobe and read logic of ``FREEZE``         21
wait on the lane states and the request gate       5
decode of 0x020 as a core-side address (AXI side)  16
hold buffers on 5 new links in the register block  3
buffers on the five ``FREEZE`` nets                10
total                                              155
================================================== =====

The estimate is within its accuracy of the limit, so the ECO script reports
its count, and a count above 150 fails the ECO.

Floorplan
---------

The outline is a 1.4:1 rectangle at 56% utilization, counting standard cells
and macros over the core. The blocks are laid out in bands from south to north,
each band's height sized from its cell area at no more than 65% density.

1. Lane band. Lanes stand side by side from west to east. Each lane's regfile
   is at the east side of its strip in orientation N, pins facing west into the
   lane's logic. Bin ports enter on the west edge. At 8 lanes the strips still
   fit one row, because the outline grows with the cell area, so each strip
   is about 22 um wide, of which 8.36 um is the regfile.
2. Spine, across the die above the lane band, with the copy bus, dirty bits,
   command decoder and the context initializer. The result merge and the
   commit interface are at its east end.
3. Store band. Six columns of two ``fakeram7_128x64``, ``entry[d]`` south and
   ``best[d]`` north, all in orientation N, with a channel on the west side of
   each column for pin access and hold buffers.
4. Register block, along the north edge beside the AXI ports.

The outline is frozen with the RTL. It was computed by
``flow/scripts/freeze_outline.tcl`` from the first routed design (run
``grt-n8-r1``), whose standard cells, taps and clock and hold buffers take
6,716.7 um2 and whose 20 macros take 6,581.0 um2, at 56% utilization and
1.4:1:

================ ===================== ============
Item             Size                  Area
================ ===================== ============
core             182.358 x 130.410 um  23,781 um2
die              184.518 x 132.570 um  24,462 um2
================ ===================== ============

Utilization is measured on the final layout (``6_final.odb``) of each run by
``make targets``, as the footprint of every placed cell and macro over the
core area, printed to 0.1%. Logic, flops, buffers and inverters, the clock
trees and clock gates, the hold and repair buffers, the taps and the 20
macros count. Fill and decap cells do not, because they only fill the rows
that the design leaves free. The final layout is measured, not the one that
fixed the outline, because die cost is judged on the block as it is handed
over. The outline was sized for 56%, and tree and repair usually add area,
so a final figure from 56% to 65% is a pass (65% is the band density used for
the floorplan). The outline is frozen and no cell is added to reach the
figure, so a final layout under 56% is listed as a miss with its cause.

The die leaves 1.08 um around the core for the pins. The floorplan script in
``flow/`` sizes the band heights from the synthesized cell area and places
macros and pins by query. Signal
routing uses M1 to M7. The power grid is M1, M2 and M8 rails, M9 straps and
via stacks at each crossing.

Power grid
----------

The chip feeds the block from above. Its VDD and VSS bumps each stand on a
50 um square array, the VSS array offset by 25 um in both directions from the
VDD array, with 16 um pads that join the M9 straps under them. Relative to the
die's lower left corner the first VDD bump is at (4.75, 3.75) um and the first
VSS bump at (29.75, 28.75) um, which gives each net 12 bumps over the block.
:doc:`integration` states this as a placement rule for the block.

The grid is made of M1 and M2 rails on every row, M8 rails above them, and
vertical M9 straps over the whole core. A via stack joins the rails to M9
wherever a strap crosses a rail of its own net. The M9 straps are the block's
supply pins.

================ ========= ========= ==========================================
Layer            Width     Pitch     Role
================ ========= ========= ==========================================
M1, M2           0.018 um  0.54 um   rails on the row boundaries
M8               0.2 um    0.54 um   rails over the M2 rails, over every row
M8               0.3 um    0.768 um  rails over each macro's M4 supply pins
M9               2.0 um    7.2 um    vertical straps, supply pins, macro reach
================ ========= ========= ==========================================

Fed at the bumps, the current must spread from 12 points a net, and the
vertical path in M9 carries most of the drop. With the earlier grid of
0.4 um straps and no M8 over the rows, the drop at SS was 8.7% on VDD. Making
M9 ideal in the solver left 0.6%, so M9 was widened, and the M8 rails were
added to spread the current across the rows between the straps.

Widening the straps in the grid generator would widen every stack below them,
and a 2.0 um stack closes more than half of the vertical M3 and M5 tracks
under the straps. The straps are therefore built 0.4 um wide, so that each
stack keeps the width of the old grid, and ``flow/pdn_straps.tcl`` then
redraws each strap 2.0 um wide about its own centre line, the widest M9 that
the flow's deck allows. The two nets' straps are 1.5 um apart, above the
1.0 um that M9 needs between wide wires. The M8
rails lie over the rails of their own net, so the stacks pass through them
and join them, and 0.07 um is left between the rails of the two nets. Where
a strap crosses the end of a row, the stack's M8 pad and the grid
generator's fill on it reach up to 0.04 um past the rail's end, so each M8
rail is drawn over every M8 shape of its net that meets it within its band:
the outline of M8 then has no edge shorter than the 40 nm feature length of
M8.L.1 (the ASAP7 design rule manual, Table 3.18.1). Over each macro an M8
rail lies over every M4 supply pin that has a stack.

The regfiles set the strap pitch. Their M4 supply pins are 8.26 um long, and a
narrow strap of each net must lie fully over them wherever the macro stands,
so the pitch plus the narrow width must not exceed 8.26 um, which 7.2 um
meets.

The drop is judged at full load, over the workload's longest stretch in
which every lane accepts a bin in every cycle. There the block draws
38.67 mW at SS, and the grid drops 2.82% on VDD and 2.76% on VSS, so it
misses the 2% limit (sign-off runs ``signoff-r10`` and ``signoff-r11``, as in ``grid-r2``). The worst nodes are the regfiles.
Each is fed by one strap of each net over its width, and that strap carries
the regfile's current from the spine rows, since the macro has no rows.
Within M8 and M9 the densest grid (straps at 6.0 um pitch with 1.0 um gaps
and 0.23 um M8 rails) still drops 2.48% and 2.67%. Meeting 2% needs more
metal over the regfiles or a denser bump array. The stacks above V5 are spread to a cut pitch of 0.114 um, because
the vias that the grid generator places by default break the V6 and V8 spacing
rules. Note that the drop figures rest on the macros' typical-only views, so
they are estimates.

Verification
------------

The reference model (``model/porphyry_model.py``) takes bins, commands and init
writes and gives rates, results and store contents. It generates the bench's
vectors into ``tests/cases/``. The self-checking testbench in ``tb/`` is written
from this document and :doc:`interface`, reads those vectors, and ends each run
with ``BENCH PASS``. Two Murphi models (``make model``) check the version
commands and one lane's pipeline.
