release-r1: release bars on the base of signoff-r5
==================================================

``signoff run signoff/porphyry.toml --release -j 4`` ran on the base database
of ``signoff-r5`` (clean checkout of ``8a51d42``), the first line of
``make release``, while the ECO's routing round ran beside it. It took 44
minutes.

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS porphyry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the ordinary sign-off passed again under the release bars,
and ``record`` compared the run's figures with ``runs/signoff.csv`` (17
items). The project's own misses of ``signoff/pending`` (utilization and
macro power on the all-distinct stream) are not sign-off checks and stay
open beside this result.

Not run: the ECO's line of ``make release``, since the ECO had no routed
database when this run was made.
