Porphyry-CRE interface
======================

This document gives everything that is seen at the ports and registers of
``porphyry``. Every valid/ready port transfers a word in each cycle in which
both are high at the rising clock edge. On the bin and commit ports a valid may
fall, and its data change, before the transfer. Every output is driven from a
register. Ready and valid outputs are that register ANDed with their domain's
synchronized reset stages. ``N`` stands for the parameter ``N_LANES``.

Ports
-----

=================== ===== ========= ========= ======================================================
Port                Dir   Width     Clock     Description
=================== ===== ========= ========= ======================================================
``core_clk``        in    1                   core clock, 1.0 GHz
``axi_clk``         in    1                   register clock, ``core_clk`` divided by 2, rising edges aligned
``core_rst_n``      in    1                   core reset, active low, synchronized inside
``axi_rst_n``       in    1                   register block reset, active low, synchronized inside
``bin_valid``       in    N         core_clk  one bit per lane
``bin_ready``       out   N         core_clk  one bit per lane, a register
``bin_data``        in    16N       core_clk  lane *i* uses bits ``16i+15:16i``
``res_valid``       out   1         core_clk  result available
``res_ready``       in    1         core_clk  result taken
``res_data``        out   32        core_clk  ``{candidate[2:0], rate[28:0]}``
``cmt_valid``       in    1         core_clk  command offered
``cmt_ready``       out   1         core_clk  command taken
``cmt_data``        in    16        core_clk  command
``s_axi_awvalid``   in    1         axi_clk   AXI4-Lite write address
``s_axi_awready``   out   1         axi_clk
``s_axi_awaddr``    in    12        axi_clk   byte address
``s_axi_wvalid``    in    1         axi_clk   AXI4-Lite write data
``s_axi_wready``    out   1         axi_clk
``s_axi_wdata``     in    32        axi_clk
``s_axi_wstrb``     in    4         axi_clk
``s_axi_bvalid``    out   1         axi_clk   AXI4-Lite write response
``s_axi_bready``    in    1         axi_clk
``s_axi_bresp``     out   2         axi_clk   OKAY 0, SLVERR 2, DECERR 3
``s_axi_arvalid``   in    1         axi_clk   AXI4-Lite read address
``s_axi_arready``   out   1         axi_clk
``s_axi_araddr``    in    12        axi_clk   byte address
``s_axi_rvalid``    out   1         axi_clk   AXI4-Lite read data
``s_axi_rready``    in    1         axi_clk
``s_axi_rdata``     out   32        axi_clk
``s_axi_rresp``     out   2         axi_clk
``scan_en``         in    1         scan_clk  shift enable, also the clock gates' test enable
``scan_in``         in    8         scan_clk  chain inputs
``scan_out``        out   8         scan_clk  chain outputs, driven low until the chains are stitched
=================== ===== ========= ========= ======================================================

The bin ports are on the west edge, the result and commit ports on the east
edge, the AXI ports and ``axi_clk`` on the north edge, and ``core_clk``, the
resets and the scan ports on the south edge.

Bin payload
-----------

======= ============= ==================================================
Bits    Field         Meaning
======= ============= ==================================================
15:8    ``ctx``       context index, 0 to 255
7       ``bin``       bin value
6:4     ``level``     tree level of the candidate, 0 to 5
3:1     ``candidate`` candidate number, returned with the rate
0       ``last``      final bin of the candidate
======= ============= ==================================================

A lane accepts a bin only while it is bound or streaming, its result slot is
empty, no copy holds it and the core is not in reset. After a lane accepts a
``last`` bin, ``bin_ready`` is low from the next cycle until the lane is
restored. ``bin_ready`` never depends on ``bin_valid`` in the same cycle.

Result
------

``res_data`` is ``{candidate[2:0], rate[28:0]}``. The rate is the sum of the
candidate's bin costs in fractional bits with 11 fractional bits (2048 is one
bit), saturating at ``2^29 - 1``. Results leave in the order in which the
lanes' ``last`` bins were accepted, lowest lane first among ``last`` bins
accepted in the same cycle. ``res_valid`` is first high 7 cycles after the
``last`` bin's acceptance cycle when no older result waits. It stays high with
``res_data`` stable until ``res_ready`` is high.

Command
-------

======= =========== ================================================
Bits    Field       Meaning
======= =========== ================================================
15:14   ``opcode``  0 RESTORE_ENTRY, 1 RESTORE_BEST, 2 COMMIT, 3 SAVE_ENTRY
13:11   ``level``   tree level, 0 to 5
10:8    ``lane``    source lane of COMMIT and SAVE_ENTRY
7:0     ``mask``    destination lanes of a restore, bit *i* for lane *i*
======= =========== ================================================

Restores ignore ``lane``, and COMMIT and SAVE_ENTRY ignore ``mask``.
``cmt_ready`` is high while the version manager is idle and the core is not in
reset, and is low from the cycle after an acceptance until the command has
completed or been dropped.

============================================= =================================================
Command                                       Outcome
============================================= =================================================
level above 5                                 dropped, ``ERROR.bad_command`` set
restore with an empty mask                    dropped, ``ERROR.bad_command`` set
restore with a mask bit at or above ``N``     dropped, ``ERROR.bad_command`` set (only below 8 lanes)
COMMIT or SAVE_ENTRY, ``lane`` at or above N  dropped, ``ERROR.bad_command`` set (only below 8 lanes)
COMMIT or SAVE_ENTRY naming an idle lane      dropped, ``ERROR.idle_lane`` set
any command naming a streaming lane           waits until that lane is done
============================================= =================================================

Registers
---------

Addresses are byte addresses. Every register is 32 bits. A write to a
read-only register is ignored and answered OKAY. Reserved bits read as zero.

======== ============= ====== ========== ===================================================
Address  Name          Access Clock      Fields
======== ============= ====== ========== ===================================================
0x000    ``ID``        RO     axi_clk    ``0x5052_4331``
0x004    ``SCRATCH``   RW     axi_clk    32-bit scratch, reset 0, byte strobes honoured
0x008    ``SLICE_QP``  RW     core_clk   ``[5:0]`` slice QP, reset 32, byte strobes honoured
0x00C    ``STATUS``    RO     core_clk   ``[3i+2:3i]`` state of lane *i* (0 idle, 1 bound,
                                         2 streaming, 3 draining, 4 done), ``[31]`` a command
                                         is accepted and not yet completed or dropped
0x010    ``ERROR``     W1C    core_clk   ``[0]`` bad_command, ``[1]`` idle_lane,
                                         ``[15:8]`` level_mismatch, bit 8+i for lane *i*
0x014    ``BINS``      RO     core_clk   bins accepted over all lanes, wraps at 2^32
0x018    ``COMMANDS``  RO     core_clk   commands completed (dropped ones not counted), wraps
0x01C    ``COPIED``    RO     core_clk   words moved by copies, each source word counted once
                                         as it is moved, so a read during a copy can show
                                         part of the copy, wraps at 2^32
0x400    ``INIT[w]``   WO     core_clk   init word *w* = (address - 0x400) / 4, for w = 0 to 127
======== ============= ====== ========== ===================================================

An ``INIT`` write carries the init values of the word's two contexts:
``[5:0]`` init value and ``[11:8]`` shift index of the even context, ``[21:16]``
init value and ``[27:24]`` shift index of the odd context. The other data bits
are ignored. It writes word *w* of ``entry[0]`` from the current ``SLICE_QP``
and invalidates ``entry[0]``'s base tag. It must carry all four byte strobes;
one without them is answered SLVERR and changes nothing. A read of the init
window returns zero with SLVERR.

``ERROR`` bits are cleared by writing 1, byte strobes honoured. An error event
in the same cycle as its clear wins, so the bit stays set. A command that is
both malformed and names an idle lane sets only ``bad_command``. Address bits
1:0 are ignored.

An access to any other address is answered DECERR and changes nothing. Every
read answered SLVERR or DECERR returns zero data. The register block serves one
access at a time. ``s_axi_awready`` and ``s_axi_wready`` rise together, one
cycle after both valids are seen. A read address that arrives while
``s_axi_awvalid`` is high waits for the write. A read address that the block
has already seen while ``s_axi_awvalid`` was low can still be taken in the
cycle in which ``s_axi_awvalid`` rises.

Where requests meet
-------------------

================================================ ===========================================================
Requests                                         Outcome
================================================ ===========================================================
a command and a bin on one lane in one cycle     the bin is taken. A named lane that is not streaming is held
                                                 from the fourth cycle after the command's acceptance, so a
                                                 first bin offered up to three cycles after acceptance can
                                                 still be taken. An init write that reaches the core before
                                                 the holds are raised is written first and delays them until
                                                 then, so a first bin offered meanwhile is also taken. The
                                                 command then sees the lane streaming, releases it and waits
                                                 until the candidate has drained. Before the release the
                                                 lane's ``bin_ready`` is low for at most two cycles
init write while a command copies                the init write waits until the command completes, and its
                                                 AXI response waits with it
init write and command waiting together          the init write goes first
a restore and a commit of one store              commands run one at a time in port order
two lanes' ``last`` bins in one cycle            the lower lane's result leaves first
``res_ready`` low                                results wait in their slots, in order, and a lane whose
                                                 slot is full refuses bins. A result leaves its slot when it
                                                 enters the output register, so its lane's ``bin_ready`` can
                                                 be high again from the cycle in which that result appears
                                                 on ``res_data``
a write and a read address arriving in one cycle the write is served first
================================================ ===========================================================

Resets
------

Both clocks must run while either reset is asserted. A reset is taken at a
clock edge two to three cycles after the raw input changes, and releases the
same way. A raw reset must stay low for at least two cycles of its own clock.
A shorter pulse resets either its whole domain or none of it.

========================= ====================================================================
Event                     Outcome at the ports
========================= ====================================================================
``core_rst_n`` low alone  ``bin_ready``, ``res_valid`` and ``cmt_ready`` are low from the cycle
                          before the core's reset edge until after release. Bins in the lanes
                          and results not yet taken are lost, every lane becomes idle, and the
                          core-side registers return to their reset values. From one axi cycle
                          after the core's reset edge, the AXI side holds ``s_axi_awready`` and
                          ``s_axi_arready`` low for core-side addresses (0x008 to 0x01C and
                          the init window). It answers ``ID`` and ``SCRATCH`` normally, except
                          that a read behind a core-side write held off this way waits until
                          that write is served, because it arrives while ``s_axi_awvalid`` is
                          high. It answers with SLVERR an access that was passed to the core
                          and not yet answered, or taken in that first axi cycle.
``axi_rst_n`` low alone   every AXI ready and valid output is low, ``SCRATCH`` returns to 0,
                          and an access in progress gets no response. Lanes, commands and
                          results go on.
========================= ====================================================================

After either reset ends, the first access or offer in the first cycle after
release is served normally once its ready output is high.

Context-group freeze (ECO revision)
-----------------------------------

The ECO revision adds one core-side register. In the base revision its
address is answered DECERR like any other unused address.

======== ============= ====== ========== ===================================================
Address  Name          Access Clock      Fields
======== ============= ====== ========== ===================================================
0x020    ``FREEZE``    RW     core_clk   ``[3:0]`` group, ``[8]`` enable, reset 0, byte
                                         strobes honoured
======== ============= ====== ========== ===================================================

While ``FREEZE.enable`` is set, a bin whose context index has ``[7:4]`` equal
to ``FREEZE.group`` is frozen. A frozen bin is priced from the state that its
context has when the bin is read, exactly like any other bin, but it changes
neither estimator nor the window index of its context. A later bin on the same
context therefore sees the state as it was before the frozen bin.

A ``FREEZE`` write waits until no lane is streaming or draining, and its
AXI response waits with it. Its value then holds for every bin of the next
candidates, so a candidate is either frozen in the group or not, from its
first bin to its last. To let the write complete, offer no first bin of a new
candidate until the response has arrived. A ``FREEZE`` read does not wait for
the lanes. Note that the register block still serves one access at a time, so
every access issued after a waiting write, a read of ``STATUS`` or ``FREEZE``
included, waits behind it. A core reset answers a waiting write with SLVERR
and clears ``FREEZE``.

The write takes effect at the first core cycle in which no lane is streaming
or draining.

================================================ ===========================================================
Requests                                         Outcome
================================================ ===========================================================
a waiting ``FREEZE`` write and a candidate's     a first bin accepted before the write takes effect makes its
first bin                                        lane streaming, so the candidate is priced with the old
                                                 value and the write also waits for it to drain. A first bin
                                                 accepted in the cycle in which the write takes effect, or
                                                 later, takes the new value. For a first bin offered before
                                                 the response has arrived, either outcome can occur
================================================ ===========================================================

A frozen bin sets no dirty bit, since it stores nothing, so a later dirty
copy moves only the words that other bins changed. Otherwise ``FREEZE`` does
not change copies, restores, commits, ``BINS`` or the result format. It keeps
its value across init writes and ``SLICE_QP`` writes, and is cleared by a core
reset, and its address is held off
during a core reset like the other core-side addresses (0x008 to 0x020).
