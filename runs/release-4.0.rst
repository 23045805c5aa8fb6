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
