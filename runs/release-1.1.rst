.. ===========================================================================
.. release-1.1.rst    Release 1.1 of Hazelton-NR
.. ===========================================================================

=======================================
Run record: release 1.1
=======================================

Release 1.1 is ECO 1 (run record eco1) on release 1.0: the patch
``eco/coring.patch`` and the ECO's layout of commit a3a4e46, with the views
of that commit in ``views/eco1/`` and the records up to commit 0c27766.

``make signoff`` was run in a clean clone of commit 79d80a6 with an empty
build folder. It rebuilt release 1.0 to GDS and views, and its sign-off
gave SIGNOFF PASS with 29 checks and the record check within 2% (lock not
applicable in the clone). Its own scripts gave release 1.0's figures, with
only the half-load miss as an error. It then stopped at the ECO: the edit
file was named in a prerequisite before its variable was set, so make
hashed a file that did not exist yet. After the fix (commit 0c27766),
``make eco1-signoff`` in the same clone built the ECO from the patch and the
clone's own release 1.0 database in 35 minutes. Its final DEF and netlist
are byte for byte those of the main build, and its sign-off gave SIGNOFF
PASS with 30 checks, the record check within 2%. The equivalence of the
routed netlist (1,818 of 1,818 points), the four-state runs (12 of 12),
scan (16 of 16 chains), reset (5 of 5), metrics (insertion 312.2 ps, skew
47.5 ps, SLVT 5.45%, utilization 55.64%) and the three view checks (within
0.95 ps) passed. The target exits with an error only because ``make power``
reports the half-load miss (68.7%).

``signoff run signoff/hazelton_nr_eco1.toml -j 4 --release --out
build/so-eco-release`` on the main build gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 433 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hazelton_nr_eco1: 31 passed; not applicable: antenna, levels, faults

The record check holds the release run within 2% of the figures that run
so-eco-final2 recorded. As for release 1.0, the rtl check notes that 832 of
43,745 compare points rest on random cycles, and the project's equivalence
job proves them.

The release bars pass because the command does not judge the power ratios
of the specification. The half-load miss stands in ``signoff/pending``
under a key of the project's own, at 68.7% for both releases, so neither
release meets every target of the specification.

Not checked at the release: the placement of two instances at an ISP
level, and the DRC deck beyond its default draw of 69 of 345 windows.
