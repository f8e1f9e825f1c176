release-r3: the release bars on both revisions of the clean rebuild, SIGNOFF PASS
================================================================================

``signoff run --release`` ran on each revision of the build of
``signoff-r7`` and ``eco-r7`` (commit ``77ba65b``, built from an empty build
folder), the two side by side with 7 jobs each, as ``make release`` runs
them one after the other, after ``make eco-record-in`` had copied
``runs/signoff_eco.csv`` into the patched copy:

::

  signoff run signoff/porphyry.toml -D build=build/porphyry --release --out build/signoff-release -j 7
  cd build/eco/src && signoff run .../signoff/porphyry_eco.toml -D main=... -D build=.../build/porphyry \
      -D eco_build=.../build/porphyry-eco --release --out .../build/signoff-eco-release -j 7

Each took about 23 minutes.

::

  SIGNOFF PASS porphyry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS porphyry_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

In both, ``record`` compared 17 items with the committed records
(``runs/signoff.csv`` and ``runs/signoff_eco.csv``) and every figure
equalled its record. ``lock`` passed in the base's run and is not
applicable in the ECO's, which runs in the patched copy. The base's mutants
were 28 of 30 and 19 of 20 (survivors 2, 23 and 108), the ECO's 29 of 30
and 19 of 20 (survivors 23 and 99).

This is release 1.0 of both revisions at commit ``77ba65b``
(``doc/release_notes.rst``).
