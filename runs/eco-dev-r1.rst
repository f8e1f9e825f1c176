eco-dev-r1: freeze ECO on the routed route-n8-r3 database
=========================================================

The freeze ECO was built with ``make eco-netlist`` and ``make eco-gds`` on a
copy of the routed database of ``route-n8-r3``, in a scratch ECO build folder.
The patched copy came from the working tree with both patches of ``eco/``
applied. Synthesis of the patched RTL used the base's settings and took 3
minutes.

The netlist change is mapped by hand on the kept nets and on the registers,
which keep their names between the two syntheses. In each lane a compare of
``read_ctx`` with the group feeds ``data_frozen``, an inverter feeds
``update_frozen``, and the QN of ``update_frozen`` gates the D inputs of
``fwd_sel`` and ``store_we``. An AO21 on ``read_enable`` forms
``read_request``. In the register block, the core-side readers of ``request``
are moved to ``request_open``, and the FREEZE flops, their read into
``acknowledge_data`` and the wider core address range are added. The address
decode to widen is found by simulating every net over the ten address bits.

=================================== ======
Added cells                          Count
=================================== ======
SDFHx1 (frozen flags, FREEZE)           21
XOR2x1 (group compare)                  32
AND5x1, AND4x1, AND3x1, AND2x2          34
AO21x1                                  15
INVx1                                   19
OR2x2, OR4x1, NOR3x1                    11
OAI22x1, NAND3x1, AO31x2, AO33x2         9
total                                  141
=================================== ======

No cell of the base moved. Legalization with the base's cells locked moved
the new cells at most 10.2 um, and 296 nets changed pins:

::

  eco: cells added 141, flops 21
  eco: largest legalizing move 10.206 um
  eco: 296 nets changed

Routing round
-------------

The earlier round of ``closure-r2`` rerouted every net because the routed
database keeps the global-route guides of all 48,321 nets, and the detailed
router routes every net that has a guide. ``flow/eco_route.tcl`` now drops the
old wires of the changed nets first, since the global router skips a net that
still has a wire. It then routes globally and clears the guides of every other
net:

::

  eco_route: 296 nets to reroute
  [INFO GRT-0014] Routed nets: 296
  eco_route: guides cleared on 48166 nets, 296 of the rerouted nets have guides

The detailed route was stopped after 14 minutes on 2 threads. It had not
left pin access, so there is no routed database, GDS or round time, and no
sign-off on a routed ECO.

Sign-off
--------

Only ``equiv``, ``frozen`` and ``goals`` were run, on the edited database
before routing:

============ ======= ===================================================
Check        Result  Note
============ ======= ===================================================
frozen       pass    9 of 9 items; 21 new flops allowed on the clock tree
equiv        fail    53 of 6,505 registers differ or have no partner
goals        error   no bench or area figures, since those checks were left out
============ ======= ===================================================

::

  cells_added=141 cells_removed=0 cells_resized=0 cells_moved=0

The lanes, the FREEZE flops, the held request and the address range were
proved. Two groups failed:

* ``acknowledge_data[0..3]`` and ``[8]``, the FREEZE read. The OR on their D
  inputs is not equal to the resynthesized read mux in every state, and its
  cause is still open.
* 48 registers of ``u_result_merge`` and the lanes' ``result_valid`` and
  ``u_intake.ready``. The two syntheses keep different copies of the equal
  registers of the age matrix (``older[1][0]`` in the base, ``older[0][1]`` in
  the patched netlist), away from any change of the ECO.

Not done: the detailed route, GDS, timing and the full sign-off. The function
checks did not run on the ECO.
