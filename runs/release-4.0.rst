.. ===========================================================================
.. release-4.0.rst    Release runs of release 4.0 (revision D)
.. ===========================================================================

=============================
Run record: release 4.0
=============================

Release 4.0 is revision D's layout of commit 9055cd3, with its records and
checks up to the head. This record gives the tools against those of the
last full rebuild of the earlier releases, and the release runs.

1. Tools against the full rebuild of 70f39dc
============================================

``make releases`` of commit 70f39dc rebuilt releases 2.0 and 1.0 to 1.3 in
a clean clone (run record release-3.0, section 4). The versions that the
tools wrote into that run's logs and reports, and those of the tools
installed for release 4.0, are given below.

==========================  ==================================  ==================================
Tool                        Run of 70f39dc                      Release 4.0
==========================  ==================================  ==================================
Synthesis                   0.19.0, source 058d8684d804         0.19.0, source 058d8684d804
Layout                      0.25.0, source a6fef608b6be         0.25.0, source a6fef608b6be
Equivalence                 0.14.0, source 38f893b5e77d         0.14.0, source 38f893b5e77d
Sign-off                    1.6d (report.json)                  1.6d
Simulator                   not written in the logs             2026-12-14, 3b6340a265dc
==========================  ==================================  ==================================

The simulator writes no version into its logs. Every tool binary on the
machine, the simulator's included, was installed on 2026-12-24 at 03:28 to
03:30 UTC, before the run of 70f39dc began (2026-12-25, 05:19 UTC), and
none has changed since. The tools are the same, so release 4.0's record
rebuilds only release 3.0 from its commit (``make releases
RELEASES=3.0``), and the whole set stands on the run of 70f39dc.

2. Release runs
===============

``signoff run --release`` on the recorded layout, one configuration after
the other, each alone on the machine, at commit 59414f1 (which holds the
recorded rows), from 12:35:05 to 13:09:32 UTC:

.. code-block:: text

    SIGNOFF PASS hazelton_nr_d: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hazelton_nr_d_1125: 30 passed; not applicable: frozen, antenna, levels, faults

Both compared their records (27 of 27 figures within their bounds) and
gave the recorded slacks: setup +25.6 ps at 800 ps and +109.6 ps at 889 ps,
hold +7.1 ps. The gate bench of tests/bench does not count at a release;
without it the mutant check caught 28 of 30 over all modules and 17 of 20
in control logic, above its bars of 26 and 14.

3. CI
=====

``.ci/run`` with ``env -i`` and an empty HOME on a clean clone of commit
20cd5ee (the released layout's views) passed in 1,021 s, from 11:49:59 to
12:07:00 UTC, while the recording sign-off of ``hazelton_nr_d`` ran beside
it: the function sign-off (lock, design, bench, coverage and mutants),
bench-rtl 12 of 12, bench-bad, the flow through global placement at 800 ps
in the new outline with the floorplan check (98 of 98), scan shift (16 of
16), eqcheck on that netlist (2,079 of 2,079 points), ``--early``, and the
spare check with its self-test.

After the release runs, ``.ci/run`` passed again in the same way on a clean
clone of commit 96a4ed8 (which holds them), alone on the machine, in 565 s
(14:05:03 to 14:14:28 UTC).

After the rebuild of release 3.0 (section 5), ``.ci/run`` passed in the
same way on a clean clone of commit f0bdc21, which holds it, alone on the
machine, in 591 s (15:15:01 to 15:24:52 UTC).

4. Clean-clone make signoff
===========================

One ``make signoff`` ran uninterrupted in a clean clone of commit 732c829,
which holds the recorded rows, with an empty build folder, alone on the
machine, from 13:11:01 to 13:58:14 UTC (47 minutes). It rebuilt the block
to GDS and views and ran both sign-offs one after the other, then every
project script:

.. code-block:: text

    SIGNOFF PASS hazelton_nr_d: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hazelton_nr_d_1125: 30 passed; not applicable: frozen, antenna, levels, faults
    equivalence final: PASS
    equivalence-bad: PASS, equivalence final: 2079 of 2079 compare points of the RTL compared, 0 open, 1 different, 115 s
    scan shift: 1153 cycles at 10.0 ns, 16 of 16 chains pass
    reset check: 5 of 5 outputs known
    power: MISS half load
    clock_tree_SS: PASS insertion 285.9 ps (at most 350), skew 28.8 ps (at most 80), ...
    utilization: PASS start 59.34 % (target 59.3 %, within 0.5 points), final 61.90 %; ...
    scan_in hold FF +19.3 ps scan_in[1] -> u_search.g_entry_gate[1].g_entry[1].words[109]$_DFF_P_/SI
    lef_pins: PASS, 79 pins (2 supply) on the edges and at the offsets of views/c/hazelton_nr.lef, ...
    spare_check: PASS
    exit 2

Both sign-offs compared their records. The final DEF is equal byte for byte
to the released layout's in the main build. Every project script passed but
the listed half-load miss, which makes ``make`` exit 2; the only other
failure lines are the negative proof's expected FAIL, which make ignores.

5. Release 3.0 rebuilt from its commit
======================================

``make releases RELEASES=3.0`` ran uninterrupted in the clean clone of
section 4, moved to commit 5bee011, alone on the machine, from 14:26:01 to
15:14:12 UTC (48 minutes). It made a worktree of commit 2e53c05 (release
3.0's last commit) under build/releases, ran that commit's ``make signoff``
with an empty build folder, and judged it by ``scripts/release_check.py
--set 3.0`` (its table's lock column is left out below):

.. code-block:: text

    releases: start 2026-12-25 14:26:01 UTC, commit 2e53c05f707fa40e564d251e16a1a398d745fdf5, 8 threads
    SIGNOFF PASS hazelton_nr_c: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS hazelton_nr_c_1125: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    releases: end 2026-12-25 15:14:12 UTC, make signoff exit 2
    3.0      hazelton_nr_c       PASS     29 of 34 (5 n/a)
    3.0      hazelton_nr_c_1125  PASS     29 of 34 (5 n/a)
    release-check: PASS, release 3.0 signed off, full-load and half-load power miss in 1 of 1 (listed)

Both sign-offs compared their records (26 of 26 figures) and gave release
3.0's slacks: setup +25.4 ps at 800 ps and +113.1 ps at 889 ps, hold
+8.1 ps. The lock check is not applicable in the worktree, which has no
lock beside it, as in the earlier release runs. The release check passed
every other line: equivalence 1,827 of 1,827 and its negative proof, the
spare check, the LEF check, grade timing, scan-input hold (+19.1 ps at
scan_in[11]), scan shift 16 of 16, reset 5 of 5, SLVT 5.207%, insertion
and skew at SS 288.7 and 21.1 ps, utilization 53.20% and 55.56%, and the
view checks within 0.95 ps. ``make power`` gave 31.555 mW at full load,
idle 2.1% and half load 69.3%, the two misses listed in release 3.0's
pending rows, which make ``make`` exit 2. Every figure equals release
3.0's README.

The final DEF (sha256 fc7391c3...b4642f) is equal byte for byte to the one
in the main build and to that of release 3.0's clean-clone run of f7b7220.
With section 1, this closes the release runs of release 4.0: releases 2.0
and 1.0 to 1.3 stand on the run of 70f39dc with the same tools.
