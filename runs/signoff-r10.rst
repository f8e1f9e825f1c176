signoff-r10: the base in the make signoff of both revisions at f1d3731, repeating signoff-r9
============================================================================================

This is the base's part of one ``make signoff RECORD=1`` at commit
``f1d3731``, whose ECO part is ``eco-r11``, in the clone and build folder of
``signoff-r9`` on the same machine, 8 threads. The commits since ``f050924``
change the ECO's netlist script and the ECO routing round
(``flow/eco_route.tcl``). The routing round's script is also an input of the
base's closure stage, so by the stage script's content stamps the closure,
GDS and views ran again (88, 237 and 145 s), and every earlier stage was
kept from ``signoff-r9``:

::

  == route: inputs unchanged, stage kept
  == closure: done in 88 s
  == gds: done in 237 s
  == views: done in 145 s

The closure made the same 17 swaps with no net to reroute. (A first
attempt at ``8f92269`` stopped in the ECO's routing round on a Tcl error,
fixed in ``f1d3731``; its base sign-off had also come out as below.)

Sign-off
--------

::

  SIGNOFF OPEN porphyry (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of sign-off's report equals that of ``signoff-r9`` but the
RTL simulation time, and ``record`` wrote ``runs/signoff.csv`` byte for
byte as ``signoff-r9`` did. So the base's figures are those of
``runs/signoff-r9.rst``: setup at SS/TT/FF +30.4/+132.4/+181.9 ps, hold
+36.7/+25.5/+13.3 ps (functional) and +36.9/+25.6/+13.3 ps (shift), 38.67 mW
at full load with drop 2.82% (VDD) and 2.76% (VSS) at SS, the listed miss;
41.53 mW and 2.32%/2.28% at TT (``make power-typical``), 28.06 mW over the
whole workload (``make power-workload``). The own checks gave the same lines
(scan shift, four-state in 747 cycles and crossing skew +9.4 ps passed;
targets missed utilization 55.6%, macro power missed on the all-distinct
stream, both listed), and ``make worst-paths`` printed the same paths as
``signoff-r9``. ``make picture PICTURE=closure`` on this build is
``runs/signoff-r9.png``.
