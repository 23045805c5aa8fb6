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

On a clean clone of f51f525 (RTL of 7d2a675, with the scan mode run and
the new scan-input hold check) ``.ci/run`` ran in the same way, beside the
clean-clone ``make signoff`` of section 3, and passed in 976 s, with
``make bench-rtl`` at 13 of 13.

3. Release runs
===============

Both sign-off configurations passed with ``--record`` on the released
layout (run record revision-e, section 6), and the rows were committed in
772b69f. ``signoff run signoff/hazelton_nr_e.toml --release`` then ran
alone on the machine from that commit, from 21:30:05 to 21:53:48 UTC, and
gave ``SIGNOFF PASS hazelton_nr_e: 30 passed; not applicable: frozen,
antenna, levels, faults``, with the record check at 27 of 27 items.

``signoff run signoff/hazelton_nr_e_1125.toml --release`` ran alone on
the machine from commit a23eba8 (RTL of 7d2a675, layout of f26b972), from
07:47 to 08:08 UTC, and gave ``SIGNOFF PASS hazelton_nr_e_1125: 30 passed;
not applicable: frozen, antenna, levels, faults``, with the record check at
27 of 27 items.

After the RTL change of 7d2a675 (run record revision-e, section 9), a
clean clone of 3f505d6, which holds the recorded rows, ran ``make
signoff`` with an empty build folder from 06:48 to 07:42 UTC (54 minutes),
beside the CI run below for its first 16 minutes. Its final DEF is equal
to the released layout's. The log holds:

.. code-block:: text

    SIGNOFF PASS hazelton_nr_e: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS hazelton_nr_e_1125: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    equivalence final: PASS
    equivalence-bad: PASS, equivalence final: 2806 of 2806 compare points of the RTL compared, 0 open, 1 different, 111 s
    scan shift: 1423 cycles at 10.0 ns, 16 of 16 chains pass
    reset check: 5 of 5 outputs known
    power: MISS half load
    slvt: PASS 4.773 % SLVT, 3422 of 71696 logic cells (at most 25 %); ...
    clock_tree_SS: PASS insertion 321.7 ps (at most 350), skew 34.2 ps (at most 80), ...
    utilization: PASS start 52.96 % (target 53.0 %, within 0.5 points), final 55.06 %; ...
    grade_timing: PASS
    scan_in_hold: PASS, 20.9 ps over the rest, 10 ps asked
    scan-in-hold-bad: PASS, the check misses scan inputs made 15 ps early
    view_check_SS: FAIL 303 of 304 figures within 2.0 ps, worst -6.80 ps at in_valid setup_fall; ...
    lef_pins: PASS, 79 pins (2 supply) on the edges and at the offsets of views/d/hazelton_nr.lef, ...
    spare_check: PASS
    make: *** [Makefile:304: signoff] Error 1

The record check passed 27 of 27 items in both sign-offs, and the lock
check was not applicable, because the clone has no lock folder beside it.
Make exits with an error for the two listed misses, half load (pending
row ``half_load_power``) and the view check at each corner (pending row
``revision_e_view_check``), and for nothing else.
