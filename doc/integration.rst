Porphyry-CRE integration
========================

Porphyry-CRE estimates the CABAC rate of the candidates that a VVC encoder's
multi-type-tree search evaluates. Each of eight update lanes holds one
candidate's context set in a two-port 128x64 regfile and prices its bins, and
a version manager keeps the entry and best context sets of six tree levels
in twelve single-port 128x64 stores. The block is one flat level,
``porphyry``, built on ASAP7 at 1.0 GHz, with 20 SRAM macros and 51,887
instances besides fill and decap in run ``signoff-r10``.

You receive the block in two revisions.

============ ========================================================= =========================
Revision     Content                                                   Build folder
============ ========================================================= =========================
base         the block as specified                                    ``build/porphyry``
freeze ECO   the base with the ``FREEZE`` register at 0x020 and the    ``build/porphyry-eco``
             lane gating, applied as a functional ECO on the routed
             base (``eco/rtl.patch``)
============ ========================================================= =========================

The ECO adds no port, no clock and no path between the clocks, and it keeps
the base's outline, pins and constraints. Both revisions read the same
``ID``. Software can tell them apart by reading 0x020, which the base answers
with DECERR.

Hand-off files
--------------

``make views`` builds both revisions through GDS and writes the hand-off
files of the base to ``build/porphyry/views/`` (``make base-views``) and
those of the freeze ECO to ``build/porphyry-eco/views/``
(``make eco-views``). The Liberty and SPEF of each corner are written by
``flow/scripts/views.tcl`` in a separate OpenROAD session.

=================================== ==============================================================
File                                Content
=================================== ==============================================================
``porphyry.gds``                    layout of the final database
``porphyry.lef``                    abstract, written in the SS session
``porphyry.v``                      netlist of the final database
``porphyry_SS.lib``,                timing model of the ``func`` mode, one for each corner
``porphyry_TT.lib``,
``porphyry_FF.lib``
``porphyry_SS.spef``,               parasitics extracted from the routed layout, one for each
``porphyry_TT.spef``,               corner
``porphyry_FF.spef``
``porphyry_func.sdc``               functional mode
``porphyry_shift.sdc``,             scan shift mode
``porphyry_shift_resets.sdc``
``porphyry_common.sdc``             uncertainty, derates, port drive and load, read by both modes
=================================== ==============================================================

The scan chain order is not copied with the views. The flow writes it to
``build/porphyry/results/asap7/porphyry/base/scan_chains.txt``, and
``make place`` copies it to ``build/porphyry/place/``.

For the ECO revision, ``make eco-gds`` builds the final database in
``build/porphyry-eco/`` from the base's routed database, and ``make eco-views``
writes the same files to ``build/porphyry-eco/views/`` (run ``eco-r11``). The
ECO keeps the base's outline, pins and LEF abstract; its GDS, netlist,
Liberty and SPEF are its own. The ECO's chain order is in
``build/porphyry-eco/results/asap7/porphyry/base/scan_chains.txt``.

Note the following before you use the views:

* The SDC files are copied unchanged. ``porphyry_func.sdc`` and
  ``porphyry_shift.sdc`` still source ``constraints/common.sdc`` by its
  repository path and ``/opt/signoff/sdc.tcl``, which defines
  ``at_mean_arrival``. Read them from the repository root with the sign-off
  tool installed, or replace the two ``source`` lines.
* Each corner's Liberty model is written in an OpenROAD session of its own,
  with only that corner's cell libraries loaded. With several corners
  loaded, the fast model would take the slow corner's clock-to-output and
  hide hold misses at the top. In the base views of run ``signoff-r7``, the
  91 clock-to-output arcs at the smallest load span 284 to 603 ps at SS, 212
  to 444 ps at TT and 170 to 352 ps at FF (``cmt_ready``: 469.7, 334.9 and
  257.5 ps).
* Hold inside the block is signed off on the block alone. Timed flat at the
  top, with the top's parasitics around it, hold inside a block can read a
  few picoseconds worse than alone; the block's smallest hold slack at FF is
  +11.5 ps (shift mode) and +14.8 ps (functional) in the base, and +14.9 ps
  in the ECO, so such a change leaves it positive unless it exceeds that.
* The Liberty models cover the ``func`` mode only. They are written without
  the input driving cell, because ``write_timing_model`` would otherwise count
  the clock port's driver into every arc. Shift-mode timing is signed off on
  the block and is not in the models.
* The platform has one extraction rule file, and the three SPEF files hold
  the same parasitics. Only the cell libraries differ by corner.
* The abstract is written with ``-bloat_occupied_layers`` and obstructs M1 to
  M9 over the whole die of 184.518 x 132.570 um. You cannot route over the
  block.

Ports
-----

The pins are placed by ``flow/floorplan.tcl`` and fixed. Pins on the west and
east edges are on M4, and pins on the north and south edges on M5. Their
positions are in the abstract, and each port is described in the
Porphyry-CRE interface, section Ports.

============================================= ===== ===== === ======== ======== ========= =========
Port group                                    Edge  Layer Dir Width    Clock    Input     Output
============================================= ===== ===== === ======== ======== ========= =========
``bin_valid``, ``bin_data``                   west  M4    in  8, 128   core_clk 0.40 ns
``bin_ready``                                 west  M4    out 8        core_clk           0.40 ns
``res_ready``, ``cmt_valid``, ``cmt_data``    east  M4    in  1, 1, 16 core_clk 0.45 ns
``res_valid``, ``res_data``, ``cmt_ready``    east  M4    out 1, 32, 1 core_clk           0.50 ns
``s_axi_*`` inputs                            north M5    in  65       axi_clk  0.90 ns
``s_axi_*`` outputs                           north M5    out 41       axi_clk            0.90 ns
``axi_clk``                                   north M5    in  1
``core_clk``                                  south M5    in  1
``core_rst_n``, ``axi_rst_n``                 south M5    in  1, 1     async
``scan_en``                                   south M5    in  1        core_clk held at 0
``scan_in``                                   south M5    in  8        core_clk 0.50 ns
``scan_out``                                  south M5    out 8        core_clk           0.50 ns
============================================= ===== ===== === ======== ======== ========= =========

These are the budgets of the ``func`` mode. In the ``shift`` mode each port
has 4.0 ns each way on ``scan_clk``, 40% of its period. The bin, result,
commit and AXI budgets are the specification's
(``signoff/porphyry.limits.toml``), and the scan port budgets are set in
``signoff/porphyry.toml``.

A budget is the largest delay allowed outside the block. It is counted from
the clock edge at the block's registers (at the register nearest the mean
arrival of its tree), so the block's clock insertion delay is not part of it.
The smallest delay is 0 on each port. Sign-off drives each input with a
``BUFx4_ASAP7_75t_L`` and loads each output with 4 fF. A weaker driver or a
larger load takes part of the budget. The port-register skew was 19.4 ps on
``core_clk`` at SS in ``signoff-r10`` (8.1 ps on ``axi_clk`` in ``signoff-r3``),
against limits of 50 and 100 ps.

Clocks
------

========== ============================== ======= =====
Clock      Ports                          Period  Mode
========== ============================== ======= =====
core_clk   ``core_clk``, south edge       1.0 ns  func
axi_clk    ``axi_clk``, north edge        2.0 ns  func
scan_clk   ``core_clk`` and ``axi_clk``   10 ns   shift
========== ============================== ======= =====

``axi_clk`` is ``core_clk`` divided by 2. The divider is outside the block,
and the divided clock enters on the ``axi_clk`` port. Each rising edge of
``axi_clk`` must reach its port together with a rising edge of ``core_clk`` at
the ``core_clk`` port. No synchronizer carries data between the two domains.
The paths between them are timed as synchronous, and
``constraints/func.sdc`` derives ``axi_clk`` from the ``core_clk`` port with
no offset.

Inside the block the ``axi_clk`` tree is matched to ``core_clk`` at the
crossing registers by a chain of BUFx12 at its root. ``scripts/clock_skew.tcl``
(``make check-clock-skew``) takes the mean clock arrival of ``axi_clk`` at the
AXI-side crossing registers less that of ``core_clk`` at the core-side ones, at
SS with extracted parasitics, and fails when it exceeds 30 ps either way. It
read +9.4 ps on the base of ``signoff-r10``. Both arrivals are counted from the
ports, so any offset between the two port edges adds to this skew one for one,
and no check in the block covers it. Balance the two ports in the chip's clock
tree as you would two sinks of one clock.

The trees are built from BUFx12. ``core_clk`` is rooted at its pin on the
south edge and ``axi_clk`` at its pin on the north edge. Each macro clock pin
is driven by an ICGx8DC clock gate, hung on the ``core_clk`` register tree. Run
``cts-n8-r1`` measured the mean clock arrivals below at SS with placement
parasitics, on a tree built before the outline was frozen. They have not been
recorded for the routed trees, whose insertion delay is contained in the arcs
of the Liberty models.

==================================== ==================
Sinks                                Mean arrival, SS
==================================== ==================
``core_clk`` flops                   255.1 ps
macro clock pins                     273.9 ps
``core_clk`` crossing registers, 112 263.4 ps
``axi_clk`` crossing registers, 90   253.8 ps
==================================== ==================

Each mode holds ``scan_en`` by case analysis. Both modes read
``constraints/common.sdc``, which sets the clock uncertainty, the derates, the
port driver and the port load.

====== ================================================= ============= ===============================
Mode   Clocks                                            Case value    Constraints
====== ================================================= ============= ===============================
func   ``core_clk`` on its port, ``axi_clk`` generated   ``scan_en``   ``porphyry_func.sdc``
       from the ``core_clk`` port, divided by 2          = 0
shift  ``scan_clk`` on both clock ports                  ``scan_en``   ``porphyry_shift.sdc``,
                                                         = 1           ``porphyry_shift_resets.sdc``
====== ================================================= ============= ===============================

Resets
------

Both resets are active low and asynchronous at the ports. Each enters the
``reset_sync`` of its domain (``u_core_reset`` on ``core_clk``,
``u_axi_reset`` on ``axi_clk``), which samples it through two flops and drives
the domain from a third. Assertion and release are both taken at a clock edge
two to three cycles after the port changes. ASAP7 has no scan flop with a reset
pin, and the flops reset synchronously. Both clocks must therefore run while
either reset is asserted.

Each raw reset is timed to its first synchronizer stage within one period of
the clock that samples it, 1.0 ns for ``core_rst_n`` and 2.0 ns for
``axi_rst_n``, with no hold check. In the ``shift`` mode both are bounded by
10 ns, and the tester holds them released while it shifts.

The two resets are independent. Either can be asserted and released alone,
with the effect below. The full rules are given in the Porphyry-CRE
interface, section Resets.

================ ==========================================================================
Reset alone      Effect
================ ==========================================================================
``core_rst_n``   ``bin_ready``, ``res_valid`` and ``cmt_ready`` are low. Bins in the lanes
                 and results not yet taken are lost, the lanes become idle and the
                 core-side registers return to their reset values. The macros keep their
                 contents. The AXI side still answers ``ID`` and ``SCRATCH``, holds off
                 core-side addresses, and answers SLVERR to an access that the reset cuts
                 off. In the ECO revision ``FREEZE`` is cleared.
``axi_rst_n``    The AXI ready and valid outputs are low, ``SCRATCH`` returns to 0 and an
                 access in progress gets no response. Lanes, commands and results go
                 on.
================ ==========================================================================

Scan
----

All flops are SDFHx1 scan flops. The flow swaps them in after the floorplan
and stitches them after placement into 8 chains by location. Chains 0 to 6
hold the ``core_clk`` flops, split by x, and chain 7 holds the ``axi_clk``
flops. No chain crosses between the two trees. Each chain runs north through the west
half of its flops and back south through the east half, and it starts and ends
near the scan ports on the south edge.

There is no test mode port. ``scan_en`` selects the scan input of every flop
and is also the test enable of the register and macro clock gates. Hold it low
in functional operation. To shift, drive ``scan_clk`` on both clock ports with
``scan_en`` high.

SDFHx1 has only a QN output, and each link runs from a QN to the next SI
through buffers only, so every stage inverts. A chain with an odd number of
stages therefore returns its input inverted. ``scripts/scan_shift.py`` checks
the chain file against the netlist, derives the polarity of each chain and
shifts a pattern through at 10 ns (PASS in ``signoff-r10``, longest chain 901
stages). The base's chains, from the chain file of ``signoff-r10``, are these.

===== ============ ====== ============
Chain Clock        Stages scan_out
===== ============ ====== ============
0     ``core_clk`` 900    true
1     ``core_clk`` 900    true
2     ``core_clk`` 901    inverted
3     ``core_clk`` 900    true
4     ``core_clk`` 901    inverted
5     ``core_clk`` 900    true
6     ``core_clk`` 901    inverted
7     ``axi_clk``  131    inverted
total              6,434
===== ============ ====== ============

The flow adds a BUFx2 on each ``scan_out`` at stitching, so that no port is
driven straight by the last flop of its chain.

The ECO splices each new flop into a chain right after the nearest chained
flop on the same clock leaf. Each added flop lengthens its chain by one stage
and flips its polarity. In run ``eco-r11`` the ECO's chains have these
lengths, all on ``core_clk`` but chain 7, and the scan shift simulation
passed each of them:

===== ====== ==============
Chain Stages Polarity
===== ====== ==============
0     904    true
1     900    true
2     903    inverted
3     902    true
4     908    true
5     902    true
6     905    inverted
7     131    inverted
total 6,455
===== ====== ==============

Registers
---------

Addresses are byte addresses on the AXI4-Lite port, and each register is 32
bits wide. Fields, access rules and reset values are given in the Porphyry-CRE
interface, sections Registers and Context-group freeze (ECO revision). Any
other address is answered DECERR.

============== ============== ====== ========== ===============================
Address        Name           Access Clock      Revision
============== ============== ====== ========== ===============================
0x000          ``ID``         RO     axi_clk    both
0x004          ``SCRATCH``    RW     axi_clk    both
0x008          ``SLICE_QP``   RW     core_clk   both
0x00C          ``STATUS``     RO     core_clk   both
0x010          ``ERROR``      W1C    core_clk   both
0x014          ``BINS``       RO     core_clk   both
0x018          ``COMMANDS``   RO     core_clk   both
0x01C          ``COPIED``     RO     core_clk   both
0x020          ``FREEZE``     RW     core_clk   ECO only, DECERR in the base
0x400 to 0x5FC ``INIT[w]``    WO     core_clk   both
============== ============== ====== ========== ===============================

Note that a ``FREEZE`` write waits until no lane is streaming or draining, and
that any access issued behind it waits as well.

Power grid and feed points
--------------------------

The block has one supply, VDD at 0.70 V typical (0.63 V at SS), and ground
VSS. Its supply pins are the vertical M9 straps, 2.0 um wide at a pitch of
7.2 um for each net, over the whole core. Below them are M8 rails over every
row rail and over each macro's supply pins, and M1 and M2 rails on the rows.
M8 and M9 carry no signal.

The block expects the chip's bumps over it, because M9 is the top metal and
nothing above it can spread the current. Place the block so that the bumps
of each net stand on a 50 um square array with 16 um pads that join the M9
straps under them:

========== ============================== ======== ======
Net        First bump, from the die's     Pitch    Bumps
           lower left corner                       over the block
========== ============================== ======== ======
VDD        (4.75, 3.75) um                50 um    12
VSS        (29.75, 28.75) um              50 um    12
========== ============================== ======== ======

The sign-off feeds each net at the strap points under these pads
(``signoff/porphyry_feed.toml``, written by ``scripts/feed_points.py``) and
judges the static drop against 2% at SS at full load, over the workload's
longest stretch in which every lane accepts a bin in every cycle. Plan the
chip's supply for the full-load power below, not for the whole workload's.

====================================== ============ =========== ==========================
Load, at SS (estimates)                 Revision     Power       Static drop, VDD and VSS
====================================== ============ =========== ==========================
full load, 302 cycles of workload       base         38.67 mW    2.82% and 2.76%, missed
full load, 302 cycles of workload       freeze ECO   38.72 mW    2.82% and 2.76%, missed
whole workload, 14,922 cycles           base         28.06 mW    not judged
whole workload, 14,922 cycles           freeze ECO   28.10 mW    not judged
====================================== ============ =========== ==========================

These figures come from runs ``signoff-r11`` and ``eco-r12`` at commit
``676cc0a`` (the whole workload's from ``make power-workload`` and ``make
eco-power-workload`` in the same runs). At TT the base draws 41.53 mW at
full load, with 2.32% and 2.28% of drop. Plan the chip's supply for the
full-load power. The drop at full load exceeds the 2% limit at the
regfiles and is an open item. On the all-distinct context stream the
regfiles alone draw about 49 mW (6.13 mW each), so a chip that streams such
contexts must allow for more. A coarser array, or a bump that misses the
straps, raises the drop, and the grid was sized for this array (the
specification, section Power grid). The drop inside the block comes on top
of the chip's drop to the bumps. The drop and power figures rest on the
macros' typical-only views and are estimates.

What the figures rest on
------------------------

The base's sign-off configuration is ``signoff/porphyry.toml``, which
includes the specification's limits in ``signoff/porphyry.limits.toml``, and
the ECO revision's is ``signoff/porphyry_eco.toml``. Both sign off timing at
SS, TT and FF with parasitics extracted from the routed layout, 5% OCV on
cells and nets, 30 ps setup and 8 ps hold uncertainty.

The two macros, ``fakeram7_128x64`` and ``fakeregfile_128x64``, have a single
typical Liberty each, which is read at each corner. Their timing at SS and
FF and the block's power and IR drop are therefore estimates. For the same reason
sign-off derates the macros by 10% instead of 5%, and simulates them with the
project's own behavioural models.

============ ======================================== ====================================================
Revision     Figures from                             State
============ ======================================== ====================================================
base         run ``signoff-r11`` at ``676cc0a``,      ``SIGNOFF OPEN``: every check passes but the
             built in a build folder started empty    static drop at full load (2.82% on VDD, 2.76% on
             with the flow of ``1d88957``, whose      VSS at SS, listed). Setup at SS +30.4 ps, hold at
             layout files ``676cc0a`` keeps           FF +13.3 ps in both modes. Utilization (55.6%),
             (figures equal to ``signoff-r9``)        macro power on the all-distinct stream and the
                                                      edge rules on M1 and M3 are listed misses.
freeze ECO   run ``eco-r12`` at ``676cc0a``, on the   ``SIGNOFF OPEN``: every check passes but the
             base's routed database of                static drop at full load (2.82% on VDD, 2.76% on
             ``signoff-r11``                          VSS at SS, listed). Setup at SS +4.3 ps, hold at
                                                      FF +6.5 ps in both modes; 149 cells added, none
                                                      moved, the base's ports, pins, outline, clock
                                                      tree and top straps unchanged. Utilization
                                                      (55.7%), macro power on the all-distinct
                                                      stream and the edge rules on M1 and M3 are
                                                      listed misses.
============ ======================================== ====================================================

Sign-off's ``drc`` runs the flow's KLayout deck on 54 of the die's 266
windows of 10 um, drawn anew by ``--seed``; the deck's other rules were not
run over the whole die. The own check ``make edge-rules`` measures over the
whole die of the GDS the feature length of M8 and M9 and the spacing at
short edges of M1, M2, M3, M8 and M9 (the ASAP7 design rule manual,
Tables 3.12.1 and 3.18.1), which the deck does not flag where one edge is
long. M2, M8 and M9 are clean in both revisions. M3 has three gaps of 20
and 24 nm against 25 nm where a signal wire meets a supply stack's pad, and
M1 13,346 gaps, nearly all at the router's V1 pads on the cells' pins and
at the M1 rails; both are open (``runs/edges-r1.rst``).

Neither revision is signed off, since the drop at full load is open, and
no release was made of this state. Release 1.2 (commit ``b649b79``) is the
last released state; its drop was judged over the whole workload.

The figures of both revisions are given in the project
README, section Targets and results, and in the run records named there.
