.. ===========================================================================
.. release-2.0.rst    Release runs of release 2.0 (revision B)
.. ===========================================================================

=============================
Run record: release 2.0
=============================

Release 2.0 is revision B's layout of commit e24f7ad, with its records and
checks up to the head. Its sign-off was recorded in run so-b-final and
committed in 257b258. This record gives the uninterrupted ``make signoff``
of a clean clone, the ``--release`` run and the CI run.

1. Clean-clone make signoff
===========================

One ``make signoff`` ran uninterrupted in a clean clone of commit fb4e11b,
which holds the recorded row, with an empty build folder, from 18:37 UTC.
Revision B's part ended at about 19:48 (71 minutes on a shared machine). It rebuilt revision B to GDS and views, ran its
sign-off and the project's scripts, and, beside them, rebuilt releases 1.0
to 1.3 from commit 2a97655 with ``make releases`` at 8 threads.

Revision B in the clone gave ``SIGNOFF PASS hazelton_nr_b: 30 passed`` with
the record compared (26 of 26 figures within their bounds). Its final DEF is
equal byte for byte to the one of run so-b-final. Every project script
passed but the listed half-load miss:

.. code-block:: text

    equivalence final: PASS
    scan shift: 1127 cycles at 10.0 ns, 16 of 16 chains pass
    reset check: 5 of 5 outputs known   (RTL and netlist)
    power: MISS half load   (27.615 mW, idle 2.1%, half 69.5%, 2 of 5 58.3%)
    slvt: PASS 3.691 % SLVT, 2379 of 64460 logic cells (at most 25 %)
    clock_tree_SS: PASS insertion 339.9 ps (at most 350), skew 46.3 ps (at most 80)
    utilization: PASS start 52.79 % (target 53 %, within 0.5 points), final 55.00 %
    view_check_SS/TT/FF: PASS 304 of 304 figures within 2.0 ps, worst +0.94 ps
    lef_pins: PASS, 79 pins (2 supply), 118 shapes and the size 223.884 x 149.04 equal to views/eco2/hazelton_nr.lef
    spare_check: PASS

The rebuild of releases 1.0 to 1.3 ran beside it in a worktree of commit
2a97655, with that commit's tools folder and without the lock, so each lock
check reported not applicable. All four sign-offs passed with their records
compared, as the table gives. Each release's scripts passed but the listed
half-load miss, as far as the run had come when this record was written at
21:45 UTC (3 h 8 min in): release 1.3's own equivalence proof had passed
and its negative proof against release 1.1's RTL was running, with its
bench, scan, reset, power, metrics and view checks and the release check
still to come.
The end of the run, the verdict of ``scripts/release_check.py`` and the
total time are therefore not in this record.

=======  ====================  ==========================================  =============================
Release  Configuration         Sign-off in the worktree                    Project scripts
=======  ====================  ==========================================  =============================
1.0      hazelton_nr           SIGNOFF PASS, 29 checks, record 24 of 24    all pass but the half-load
                                                                           miss
1.1      hazelton_nr_eco1      SIGNOFF PASS, 30 checks, record 24 of 24    all pass but the half-load
                                                                           miss, bench-rtl 12 of 12
1.2      hazelton_nr_spares    SIGNOFF PASS, 30 checks, record 24 of 24    all pass but the half-load
                                                                           miss, spare check passes
1.3      hazelton_nr_eco2      SIGNOFF PASS, 30 checks, record 24 of 24    equivalence passes; the
                                                                           rest was still running
=======  ====================  ==========================================  =============================

1.1 Second clean-clone run
--------------------------

A second ``make signoff`` ran in a clean clone of commit 3fe96ba with an
empty build folder, beside the lock as it stood for release 2.0, from 22:02
UTC. Its logs are not on this machine; its results were reported with the
figures below. It gives the end that the run above left open.

==================================  ==============================================
Part                                Result
==================================  ==============================================
Revision B's layout, GDS and views  Rebuilt
Revision B's project scripts        All pass but the listed half-load miss, every
                                    figure equal to the README: equivalence 1,851
                                    of 1,851, scan 16 of 16, reset 5 of 5, 27.615
                                    mW, idle 2.1%, half 69.5%, 2 of 5 58.3%, SLVT
                                    3.691%, insertion and skew at SS 339.9 and
                                    46.3 ps, utilization 52.79% and 55.00%, view
                                    checks within 0.94 ps, LEF pins equal, spare
                                    check PASS
Revision B's sign-off in the make   Ended at 22:11 by the kernel's out-of-memory
                                    killer (the sign-off process held 7.9 GB of
                                    47 GB), while the sign-off of the release
                                    rebuild and a static timing run went beside it
The same sign-off run again alone   SIGNOFF PASS, 30 checks, record 26 of 26,
on the same build                   setup +28.8 ps, hold +8.7 ps, 16.5 minutes
``make releases`` beside it         Releases 1.0 to 1.3 SIGNOFF PASS (29, 30, 30
                                    and 30 checks, lock not applicable in the
                                    worktree), every script passing but the
                                    listed miss, release check PASS, 94 minutes
                                    (22:02 to 23:36)
Exit of the make                    2, for the ended sign-off and the listed miss
==================================  ==============================================

Revision B's sign-off in that make was therefore ended for memory and then
run alone on the same build, where it passed. Two sign-offs at once do not
fit this machine's memory, so ``make signoff`` no longer rebuilds the
earlier releases beside the block, and ``make releases`` runs its
rebuilds one after the other. The loss of processes under heavy load named
in section 4 may have had the same cause.

2. Release run
==============

``signoff run signoff/hazelton_nr_b.toml --release`` on the same layout, at
commit 4063bce, gave ``SIGNOFF PASS hazelton_nr_b: 30 passed; not
applicable: frozen, antenna, levels, faults``, with the record compared (26
of 26 figures), setup +28.8 ps and hold +8.7 ps. The gate bench of
tests/bench does not count at a release, and the mutant check passed
without it.

3. CI
=====

``.ci/run`` with ``env -i`` and an empty HOME on a clean clone of commit
e9448cb passed in 936 s: lock, design, bench, coverage and mutants on
``hazelton_nr_b``, the twelve bench runs in four states with the gating and
branch checks, the flow through global placement with the floorplan check
(98 of 98), the scan shift of its netlist (16 of 16), its equivalence proof
(1,851 of 1,851 points, 30 s), ``--early`` and the spare check with its
self-test.

The same run on a clean clone of commit 4063bce, which adds the gate bench
as an extra bench, passed in 927 s.

4. Runs that were stopped
=========================

- A first clean-clone run from an empty environment stopped at the GDS of
  revision B and of release 1.0, because the Python that writes the GDS
  layer file was unset (fixed in fb4e11b).
- A second one, and a ``--release`` run beside it, were stopped after
  about an hour when the sandbox's processes were ended; the machine had
  been loaded to about three times its cores.
- A test run of ``make releases`` at 4 threads passed releases 1.0 (29
  checks) and 1.1 (30 checks) and was stopped in release 1.2 to free the
  machine for the run above.
