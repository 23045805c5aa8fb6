.. ===========================================================================
.. release-1.3.rst    Release runs of releases 1.2 and 1.3
.. ===========================================================================

=======================================
Run record: release runs of 1.2 and 1.3
=======================================

Releases 1.2 (spare cells, ``signoff/hazelton_nr_spares.toml``) and 1.3
(ECO 2, ``signoff/hazelton_nr_eco2.toml``) were released with two kinds of
run: one uninterrupted ``make signoff`` from a clean clone with an empty
build folder, which rebuilds and signs off all four releases in turn, and
``signoff run --release`` on each new configuration.

1. Reference for releases 1.0 and 1.1
=====================================

Before this work, one ``make signoff`` in a clean clone of commit 44f7ccd,
with an empty build folder, ran uninterrupted in 38.6 minutes. Release 1.0
gave SIGNOFF PASS with 29 checks and release 1.1 with 30. Equivalence
(1,818 points), scan (16 of 16 chains), reset (5 of 5 outputs), metrics and
the three view checks (within 0.95 ps) passed on both, and every figure
matched the README. The run exited with an error only because ``make
power`` reports the listed half-load miss, 68.7% on both releases.

2. Clean-clone run of all four releases
=======================================

One ``make signoff`` in a clean clone of commit e18ccc0, with an empty
build folder, ran uninterrupted from 05:37
to 08:50, 3 h 13 min, while other sign-off runs shared the machine. It
rebuilt release 1.0, ECO 1, the spares and ECO 2 and ran each sign-off and
the project's scripts on each.

=================  ========================================  ==============================
Release            Sign-off in the clone                     Project's scripts
=================  ========================================  ==============================
1.0                SIGNOFF PASS, 30 checks (record           all pass but the half-load
                   compared)                                 miss (68.7%)
1.1                SIGNOFF PASS, 31 checks (record           all pass but the half-load
                   compared)                                 miss
1.2                SIGNOFF PASS, 31 checks (record           all pass but the half-load
                   compared)                                 miss; spare check passes
1.3                30 checks pass; record fails: the         all pass but the half-load
                   clone's commit predates the recorded      miss; eco2-equivalence 1,818
                   row of ``hazelton_nr_eco2``               points, eco2-equivalence-old
                                                             passes (no proof, exit 2)
=================  ========================================  ==============================

The clone's DEFs and netlists of releases 1.2 and 1.3 equal those of the
main build (headers aside). Its figures line for release 1.3 gives the same
values as run so-eco2-final (setup 0.023913 ns, hold 0.003282 ns, 57,168
synthesized cells), and its power (28.904 mW, 7.9%, 68.7%, 57.4%), clock
tree (314.5 / 49.8 ps at SS), SLVT (5.451%), utilization (55.64%), scan
(16 of 16), reset (5 of 5) and view checks (within 0.95 ps) equal the
README. The row of ``hazelton_nr_eco2`` was committed in 40abef8, after
the clone's commit; the ``--release`` run below, at a commit that holds
it, compares the record and passes. The make exits with an error because
of the half-load miss of each release and that record check. The rebuild
of releases 1.0 to 1.3 from commit 2a97655, which holds every row, within
release 2.0's clean-clone run is in run record release-2.0.


3. Release runs of the new configurations
=========================================

Both ran on the main build at commit cda098d, whose layouts and views are
those of the recorded sign-offs (so-spares-final, so-eco2-final).

=============================================================  ==================================
Command                                                        Result
=============================================================  ==================================
``signoff run signoff/hazelton_nr_spares.toml -j 8 --release``  SIGNOFF PASS, 31 checks (record
                                                               compared with ``runs/signoff.csv``)
``signoff run signoff/hazelton_nr_eco2.toml -j 8 --release``    SIGNOFF PASS, 31 checks (record
                                                               compared)
=============================================================  ==================================

The half-load row of ``signoff/pending`` is the project's own key, which
the command does not judge, so the release bars pass with it.

4. CI
=====

``.ci/run`` with ``env -i`` and an empty HOME, on a clean clone of commit
cda098d, passed in 646 s. It ran the function sign-off, the twelve RTL
runs in four states, the flow through placement with the floorplan check
and the early sign-off, and the lock, design and bench checks of releases
1.1 and 1.3, and placed the spares on the placed database, where the spare
check (with its self-test) and the floorplan check passed.
