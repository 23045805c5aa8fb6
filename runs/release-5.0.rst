.. ===========================================================================
.. release-5.0.rst    Release runs of release 5.0 (revision E)
.. ===========================================================================

=============================
Run record: release 5.0
=============================

Release 5.0 is revision E's layout of commit 69737cb, with its records and
checks up to the head. This record gives the rebuild of release 4.0 from
its commit, which release 5.0's ``make releases`` adds, and the release
runs of revision E.

1. Release 4.0 rebuilt from its commit
======================================

``make releases RELEASES=4.0`` ran alone on the machine in a clean clone of
commit 0c31f91 (script run by hand, log kept outside the repository), with
the same tool versions as release 4.0's record (run record release-4.0,
section 1). It built release 4.0 by ``make signoff`` of commit 8eab39a in
``build/releases/tree-4.0`` and judged it with ``scripts/release_check.py
--set 4.0``. It started at 16:49:31 and ended at 17:50:17 UTC on
2026-12-25, 61 minutes. The final DEF of the rebuild has the same SHA-256
as the main build's released layout (7654dc08...). The release check
printed:

.. code-block:: text

    Release  Configuration       Verdict  Checks passed
    4.0      hazelton_nr_d       PASS     29 of 34 (5 n/a)
    4.0      hazelton_nr_d_1125  PASS     29 of 34 (5 n/a)

    sign-off               pass
    sign-off 1.125 GHz     pass
    equivalence            pass
    negative proof         pass
    spare check            pass
    lef check              pass
    grade timing           pass
    scan-input hold        pass
    scan shift             pass
    reset check            pass
    power                  listed miss
    slvt                   pass
    clock tree SS          pass
    clock tree TT          pass
    clock tree FF          pass
    utilization            pass
    view check SS          pass
    view check TT          pass
    view check FF          pass

    release-check: PASS, release 4.0 signed off, half-load power miss in 1 of 1 (listed)

The lock column is left out of the excerpt: the worktree has no lock
beside it, so both reports give the lock as not applicable, as release
3.0's rebuild did. The set's checks were first seen to fail on the log of
release 4.0's clean-clone ``make signoff`` with its LEF check line
removed.

2. CI
=====

``.ci/run`` ran with ``env -i`` and an empty HOME on a clean clone of
commit f26b972, beside a sign-off run of the released layout, and passed
in 1,256 s (20:38:44 to 20:59:40 UTC): the lock, design, bench, coverage
and mutant checks of ``hazelton_nr_e``, ``make bench-rtl`` (12 of 12),
``make bench-bad``, the flow through global placement with the floorplan,
scan and spare checks, the proof of the global placement's netlist, and
``signoff run --early``. An earlier clone, of e0536e7, failed CI's spare
check on its global placement (run record revision-e, section 3).

3. Release runs
===============

Both sign-off configurations passed with ``--record`` on the released
layout (run record revision-e, section 6), and the rows were committed in
772b69f. ``signoff run signoff/hazelton_nr_e.toml --release`` then ran
alone on the machine from that commit, from 21:30:05 to 21:53:48 UTC, and
gave ``SIGNOFF PASS hazelton_nr_e: 30 passed; not applicable: frozen,
antenna, levels, faults``, with the record check at 27 of 27 items.

The ``--release`` run of ``hazelton_nr_e_1125`` and the clean-clone ``make
signoff`` of a commit that holds the recorded rows were not run in this
session. The first is a sign-off of about 25 minutes and the second about
an hour, each alone on the machine, and the session's time went to the
five layouts that checks turned down (run record revision-e, section 3).
They are the first runs of the next session.
