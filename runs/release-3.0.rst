.. ===========================================================================
.. release-3.0.rst    Release runs of release 3.0 (revision C)
.. ===========================================================================

=============================
Run record: release 3.0
=============================

Release 3.0 is revision C's layout of commit 92a9d82, with its records and
checks up to the head. Its two sign-offs were recorded in runs so-c-final
(``hazelton_nr_c``) and so-c1125-final (``hazelton_nr_c_1125``). This
record gives the ``--release`` runs of both configurations, one clean-clone
``make signoff``, the CI run and one ``make releases`` run.

1. Release runs
===============

``signoff run --release`` on the recorded layout, one configuration after
the other, each alone on the machine. The first started 40 s before commit
a48b7cf was made, on a working tree whose files equal that commit (the
input hashes of both reports match it):

.. code-block:: text

    SIGNOFF PASS hazelton_nr_c: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hazelton_nr_c_1125: 30 passed; not applicable: frozen, antenna, levels, faults

Both compared their records (26 of 26 figures within their bounds) and
gave the recorded slacks: setup +25.4 ps at 800 ps and +113.1 ps at 889 ps,
hold +8.1 ps. The gate bench of tests/bench does not count at a release;
without it the mutant check caught 27 of 30 over all modules and 16 of 20
in control logic, above its bars of 26 and 14.

2. Clean-clone make signoff
===========================

One ``make signoff`` ran uninterrupted in a clean clone of commit f7b7220,
which holds the recorded rows, with an empty build folder, alone on the
machine, from 03:50:54 to 05:03:07 UTC (72 minutes). It rebuilt the block
to GDS and views and ran both sign-offs one after the other, then every
project script. The final DEF is equal byte for byte to the released
layout's.

.. code-block:: text

    SIGNOFF PASS hazelton_nr_c: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hazelton_nr_c_1125: 30 passed; not applicable: frozen, antenna, levels, faults
    design_grade: PASS, design_1125.json follows design.json
    equivalence final: 1827 of 1827 compare points of the RTL compared, 0 open, 0 different, 32 s
    equivalence-bad: PASS, ... 1827 of 1827 compare points of the RTL compared, 0 open, 1 different, 200 s
    scan shift: 1149 cycles at 10.0 ns, 16 of 16 chains pass
    reset check: 5 of 5 outputs known   (RTL and netlist)
    power: MISS full load, half load   (31.555 mW, idle 2.1%, half 69.3%, 2 of 5 58.1%)
    slvt: PASS 5.207 % SLVT, 3451 of 66274 logic cells (at most 25 %)
    clock_tree_SS: PASS insertion 288.7 ps (at most 350), skew 21.1 ps (at most 80)
    utilization: PASS start 53.20 % (target 53 %, within 0.5 points), final 55.56 %
    grade_timing: PASS
    scan_in hold FF +19.1 ps scan_in[11]
    view_check_SS/TT/FF: PASS 304 of 304 figures within 2.0 ps, worst +0.95 ps
    lef_pins: PASS, 79 pins (2 supply), 118 shapes and the size 223.884 x 149.04 equal to views/b/hazelton_nr.lef
    spare_check: PASS

Both sign-offs compared their records (26 of 26 figures). The make exits
with 2, because ``make power`` reports the two listed misses
(``revision_c_full_load_power`` and ``half_load_power``); the negative
proof's own failure is the one that ``make equivalence-bad`` expects.
Every other step passed.

3. CI
=====

``.ci/run`` with ``env -i`` and an empty HOME on a clean clone of commit
6e18772 passed in 997 s, beside the second sign-off of the released layout:
lock, design, bench, coverage and mutants on ``hazelton_nr_c`` (SIGNOFF
PARTIAL with its five checks passed), the twelve bench runs in four states
with the gating, branch and credit checks (12 of 12), the flow through
global placement at 800 ps with the floorplan check (98 of 98), the scan
shift of its netlist (16 of 16), its equivalence proof (1,827 of 1,827
points, 30 s), ``--early`` and the spare check with its self-test. Later
commits change documents and records only. The same run on a clean clone
of f2c0ed1, which holds the ``make releases`` record, passed in 492 s,
alone on the machine, with the same results (equivalence of the placed
netlist in 19 s).

4. Make releases
================

One ``make releases`` ran uninterrupted in the clean clone of section 2,
brought to commit 70f39dc (which changes only records and the README
against f7b7220), from 05:19:25 to 08:09:37 UTC (2 h 50 min), at 8
threads. No flow, simulation or sign-off ran beside it. It built release
2.0 with ``make signoff-b`` of 3fe96ba in a new worktree (05:19 to 05:58),
then releases 1.0 to 1.3 with ``make signoff`` of 2a97655 (05:58 to
08:09), and judged both with ``scripts/release_check.py``. The make exited
with 0.

.. code-block:: text

    Release  Configuration       Verdict  Checks passed
    2.0      hazelton_nr_b       PASS     29 of 34 (5 n/a)
    1.0      hazelton_nr         PASS     29 of 34 (5 n/a)
    1.1      hazelton_nr_eco1    PASS     30 of 34 (4 n/a)
    1.2      hazelton_nr_spares  PASS     30 of 34 (4 n/a)
    1.3      hazelton_nr_eco2    PASS     30 of 34 (4 n/a)
    release-check: PASS, release 2.0 signed off, half-load power miss in 1 of 1 (listed)
    release-check: PASS, releases 1.0 to 1.3 signed off, half-load power miss in 4 of 4 (listed)

Each sign-off compared its record: 26 of 26 figures for release 2.0 and
24 of 24 for each of releases 1.0 to 1.3. The slacks equal the recorded
ones (setup +28.8, +23.3, +23.8, +24.0 and +23.9 ps, hold +8.7, +3.1,
+4.4, +4.5 and +3.3 ps for 2.0 and 1.0 to 1.3). The lock check is not
applicable in the worktrees, which have no lock beside them, as in the
earlier release runs. Every project script of each release passed but the
listed half-load miss: release 2.0 gave equivalence 1,851 of 1,851, scan
16 of 16, 27.615 mW with idle 2.1% and half 69.5%, SLVT 3.691%, insertion
and skew at SS 339.9 and 46.3 ps, utilization 52.79% and 55.00%, and view
checks within 0.94 ps, all equal to the README. The final DEF of each of
the five releases is equal byte for byte to the one in the main build.

In the clean-clone run of release 2.0's own commit (run record
release-2.0), revision B's sign-off was ended for memory while the release
rebuild ran beside it. Here the rebuilds ran one after the other and alone,
and every sign-off passed.

5. Correction to the power record
=================================

Run record revision-c, section 5, and the pending row
``revision_c_full_load_power`` said from commit fa4200f that clock gates on
the candidate groups could not make up the 0.855 mW of the full-load miss.
That rested on the flop power of three groups (0.611 mW). The record's own
attempts 2 and 3 measure the gating itself at equal clock leaves: 30.615 mW
with the 369 inferred gates against 31.490 mW without them, a saving of
0.875 mW, more than the miss. Gated bits also drop their hold multiplexers,
the clock buffers below a gate run only when it opens, and 1,978 of the
5,014 gated bits lie outside the named groups. Both texts were corrected in
release 4.0, in the commit that adds this section. The released layout, its
sign-offs and its figures are unchanged.
