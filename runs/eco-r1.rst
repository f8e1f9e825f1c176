eco-r1: freeze ECO on the routed base of route-n8-r5 (stopped in routing)
=========================================================================

``make signoff`` built the freeze ECO beside the base's sign-off, from the
base's routed database of ``route-n8-r5`` after its first closure (commit
``d9433da``): patched copy, synthesis with the base's settings (187 s, 49
age-matrix registers renamed to the base's names), and the netlist change:

::

  eco: request split, 6 core readers moved, 2 axi readers kept
  eco: FREEZE register added
  eco: core register range widened
  eco: cells added 141, flops 21
  eco: largest legalizing move 6.966 um
  eco: 297 nets changed

No base cell moved. The routing round took 306 nets: the 297 that the change
touched and the base's nets that the first closure had left without a wire
(``route-n8-r5``). Pin access took 11.6 minutes on 8 threads. The detailed
router then stalled:

============== ===== ===== ===== ===== ===== ===== ===== =====
Iteration      0     1     2     3     4     5     6     7
Markers        1,771 282   222   138   132   130   133   128
============== ===== ===== ===== ===== ===== ===== ===== =====

::

  Viol/Layer          M1     M2     M3
  EOL                  0      2      0
  Metal Spacing        6     15      1
  Short                0     80      0
  eolKeepOut           0     24      0

Most markers are M2 shorts. The round was stopped in its ninth iteration,
because at about 90 seconds an iteration it would not have ended within the
time left for sign-off, and the base's own routing round was stopped with it
by mistake (both ran ``flow/eco_route.tcl``).

Not run on this base: the ECO's GDS, views and sign-off. The last sign-off of
the ECO is ``eco-dev-r2``, on the edited database of ``route-n8-r3`` before
routing, where equiv, rtl, frozen, gatesim, bench, placement, structure and
goals passed. The cause of the M2 shorts is not found. The next step is to
read the markers' places against the 141 new cells and their legalized
sites, which lie beside dense lane logic.
