release-r5: the release bars on both revisions of the clean rebuild at b649b79
==============================================================================

``signoff run --release`` ran on each revision of the clean rebuild of
``signoff-r8`` and ``eco-r9`` (one ``make signoff RECORD=1`` at commit
``b649b79``), in the same clone and build folder, each with 6 jobs and its
own output folder:

::

  signoff run signoff/porphyry.toml -D build=build/porphyry --release --out build/signoff-release -j 6
  cd build/eco/src && signoff run .../signoff/porphyry_eco.toml -D main=... -D build=.../build/porphyry \
      -D eco_build=.../build/porphyry-eco --release --out .../build/signoff-eco-release -j 6

Base
----

The base's run started once the base's sign-off had passed, beside the
ECO's routing round, and took 28.7 minutes (1,719 s to its last check):

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS porphyry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared 17 items with ``runs/signoff.csv`` and every figure
equalled its record. The mutants were 28 of 30 and 19 of 20, with the
survivors of ``signoff-r8`` (2, 23 and 108). This verdict replaces the
base's release run at ``c37d7a9`` in ``release-r4``, whose log was lost.

Freeze ECO
----------

The ECO's run started once the ECO's recorded sign-off had copied its
figures out (``runs/signoff_eco.csv`` of the patched copy is the record that
``record`` compares), beside the ECO's own checks, views and worst paths,
and took 19.8 minutes (1,187 s to its last check):

::

  PASS  frozen       9 of 9 items passed, 283 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS porphyry_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``record`` compared 17 items with the ECO's record (the figures of
``eco-r9``, equal to those of ``eco-r8``) and every figure equalled its
record. The mutants were 29 of 30 and 19 of 20, with survivors 23 and 99,
as in ``eco-r9`` and ``release-r4``. ``lock`` is not applicable in the
patched copy, as in every ECO run (open item in ``doc/release_notes.rst``).

This is release 1.2 of both revisions at commit ``b649b79``
(``doc/release_notes.rst``).
