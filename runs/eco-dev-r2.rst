eco-dev-r2: freeze ECO proved equal, routing round over its memory
==================================================================

The freeze ECO was built again on a copy of the routed ``route-n8-r3``
database, in a scratch ECO build folder, with 3 threads:

::

  make eco-netlist ECO_BUILD=... ECO_SRC=... BUILD=.../route-r3 NUM_CORES=3
  make eco-gds     ECO_BUILD=... ECO_SRC=... BUILD=.../route-r3 NUM_CORES=3

Both equivalence failures of ``eco-dev-r1`` are closed, and the edited
database passes every logic and function check that was run. The routing
round did not finish, because its detailed route outgrew the memory that is
free beside the base's runs. There is no routed ECO database yet.

Register names
--------------

The base's synthesis names the age-matrix flops of ``u_result_merge``
``older[i][j]``, and the synthesis of the patched RTL names the same flops
``older[0][8*i+j]``. The registers that they feed had no partner either. The
ECO synthesis stage now renames them with ``eco/rename_registers.py`` after
Yosys and before ``1_synth.odb`` is written. It maps an array only when its
second index passes the base's width, checks that the mapping is one-to-one
onto base registers of the same type, and stops if any other register of the
patched netlist is missing from the base, apart from the 21 new flops:

::

  rename_registers: 6434 registers in the base, 6455 in the patched netlist
  rename_registers: u_result_merge.older flattened, 56 registers mapped
  rename_registers: 21 new registers of the ECO, 0 base registers not in the patched netlist
  PASS rename_registers: 49 registers renamed, .../1_2_yosys.v written

On a patched netlist with one more flop it fails as it must:

::

  FAIL rename_registers: 1 registers of the patched netlist have no partner in the base: u_result_merge.spare

FREEZE read
-----------

Synthesis recodes the bridge state machine of ``axi_core_regs`` one-hot, with
IDLE on ``state[0]`` and INIT_WRITE on ``state[1]``. In the answer's mux
INIT_WRITE wins over IDLE, so where both bits are set the resynthesized
``acknowledge_data`` keeps its INIT_WRITE value. The term that the ECO ORs in
decoded IDLE from ``state[0]`` alone and loaded the FREEZE value there. Such
states are not reachable, but equivalence compares them. A simulation of both
D cones with the address at 0x008 showed every miss with ``state[0]`` and
``state[1]`` high, and none once the term also required ``state[1]`` low.

The AND3 of the read term is now an AND4 with the QN of ``state[1]``. The
cell count is unchanged, and the QN net of ``state[1]`` is the one more net
that changed:

::

  eco: cells added 141, flops 21
  eco: largest legalizing move 10.206 um
  eco: 297 nets changed

===================== =========== =========== ==========
equiv                 eco-dev-r1  renamed     both fixes
===================== =========== =========== ==========
registers not proved  53 of 6,505 5 of 6,483  0
result                fail        fail        pass
===================== =========== =========== ==========

Routing round
-------------

The global route and the clearing of guides went as in ``eco-dev-r1``:

::

  eco_route: 297 nets to reroute
  [INFO GRT-0014] Routed nets: 297
  eco_route: guides cleared on 48165 nets, 297 of the rerouted nets have guides
  [INFO DRT-0078]   Complete 2495 pins.
  [INFO DRT-0166] Complete pin access.
  [INFO DRT-0267] cpu time = 01:02:08, elapsed time = 00:24:07, memory = 1173.99 (MB), peak = 1191.64 (MB)

Pin access took 24 minutes on 3 threads. In the first pass of the detailed
route the process grew by about 1.2 GB a minute, and it was stopped at
11.6 GB, 6.5 minutes in, at 10% of that pass. Although only the changed nets
carry guides, the first pass visits the whole die, and at this rate it would
have needed about 37 minutes and several times the memory. The round ran
31 minutes in all and left no database, so there are no violation count,
GDS, views or timing. An earlier attempt was stopped at the start of
detailed routing by a memory watch that counted every thread of the router.

The round needs a slot with far more free memory, or the method of
``signoff help closing`` that holds the other nets as special nets: route the
changed nets in a scratch session from the DEF and splice their wiring back. No router violation and no DRT-1231 was seen before the stop.

Sign-off
--------

The sign-off ran inside the patched copy, on the edited database before
routing. A first run from the main checkout failed ``rtl`` and ``gatesim``,
because ``design.json`` names its sources relative to the working folder and
the unpatched RTL and cases were read (``write 020 ... answered 0,
expected 3`` in the ``errors`` case). ``eco/apply.sh`` now copies the
constraints too, and ``make eco-signoff`` runs signoff from the copy.

============ ======= ===================================================
Check        Result  Note
============ ======= ===================================================
placement    pass    4 of 4 items
structure    pass    7 of 7 items, 4 listed unread inputs
bench        pass    16 of 16 runs on the patched RTL
equiv        pass    6 of 6 items, with ``scan_en`` = 0
frozen       pass    9 of 9 items, 21 new flops allowed on the clock tree
rtl          pass    6 of 6 items
gatesim      pass    24 of 24 runs on the synthesized and edited netlists
goals        pass    4 of 4 items
============ ======= ===================================================

::

  cells_added=141 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0
  bench_lane_bins_per_cycle=1 die_area_um2=24462 cell_area_um2=6551.9

The project's scan shift passed on a netlist written from the edited
database, with the ECO's ``scan_chains.txt``:

::

  PASS scan_shift: 8 chains shift their pattern through, longest 908 stages

Not run: routing, antenna, the timing checks, power, ir, drc, lvs, crossings,
macros, grid, size, coverage, mutants, lock, design and record, the ``targets``
check, ``make eco-views`` and ``make eco-signoff``. All of them need the
routed ECO database, apart from the function and project checks, which were
left out for time.
