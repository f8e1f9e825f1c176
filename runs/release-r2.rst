release-r2: the release bars on both revisions, SIGNOFF PASS
============================================================

``signoff run --release`` ran on each revision of the build of
``signoff-r6`` and ``eco-r5`` (commit ``a0e9565``), the two side by side
with 6 jobs each, as ``make release`` runs them one after the other:

::

  signoff run signoff/porphyry.toml -D build=build/porphyry --release --out build/signoff-release -j 6
  cd build/eco/src && signoff run .../signoff/porphyry_eco.toml -D main=... -D build=.../build/porphyry \
      -D eco_build=.../build/porphyry-eco --release --out .../build/signoff-eco-release -j 6

Each took about 28 minutes.

::

  SIGNOFF PASS porphyry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS porphyry_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

In both, ``record`` compared 17 items with the committed records and passed:
the base's with ``runs/signoff.csv``, the ECO's with the
``runs/signoff.csv`` that ``eco-r5`` wrote in the patched copy, which is
committed as ``runs/signoff_eco.csv``. Every figure equalled its record
(setup slack 0.028229 ns in the base and 0.00025 ns in the ECO, hold
0.011491 and 0.014996 ns, power 26.457 and 26.505 mW). ``lock`` is not
applicable in the ECO's run, which runs in the patched copy beside which
there is no lock; it passed in the base's.

This is release 1.0 of both revisions (``doc/release_notes.rst``).
