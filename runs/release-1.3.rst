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

CLONE_RUN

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
