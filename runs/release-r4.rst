release-r4: the release bars at commit c37d7a9, SIGNOFF PASS on the freeze ECO
==============================================================================

``signoff run --release`` ran on each revision at commit ``c37d7a9``, each
with 6 jobs, in a clone whose build folder held the base of ``signoff-r7``
(the clean rebuild at ``77ba65b``, whose design inputs are unchanged) and
the ECO of ``eco-r8``, after ``make eco-record-in`` had copied
``runs/signoff_eco.csv`` into the patched copy:

::

  signoff run signoff/porphyry.toml -D build=build/porphyry --release --out build/signoff-release -j 6
  cd build/eco/src && signoff run .../signoff/porphyry_eco.toml -D main=... -D build=.../build/porphyry \
      -D eco_build=.../build/porphyry-eco --release --out .../build/signoff-eco-release -j 6

The ECO's run took 22.8 minutes:

::

  SIGNOFF PASS porphyry_eco: 29 passed

``record`` compared 17 items with ``runs/signoff_eco.csv`` (the figures of
``eco-r8``) and every figure equalled its record. The mutants were 29 of 30
and 19 of 20 (survivors 23 and 99; mutant 2, which survived in ``eco-r8``,
was killed here, as in ``release-r3``: its proof decides in time in some
runs only).

The base's run ended with exit status 0. Its log and output folder were
under ``/var/cache`` on a machine that was replaced before the verdict was
read, so this run gives the base no result: the base's release bars rest on
``release-r3`` (``SIGNOFF PASS porphyry: 29 passed`` at ``77ba65b``), whose
design, constraints, flow settings and build are those of this commit. The
commits between the two change the ECO's netlist script, the ECO's own
checks and the grouping of the base's placement checks into parallel make
targets, none of which changes the base's database.

A full ``make signoff RECORD=1`` from an empty build folder at ``c37d7a9``
ran beside these runs (run ``clean-r8``); it had signed off the base and was
writing the ECO's views when the machine was replaced, and every result of
it was lost with the build folder. It is not counted anywhere.

This is release 1.1 of the freeze ECO at commit ``c37d7a9``
(``doc/release_notes.rst``); the base stays at its release 1.0 sign-off.
