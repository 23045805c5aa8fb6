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

RELEASE_RUNS
