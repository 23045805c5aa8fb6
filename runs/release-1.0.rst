.. ===========================================================================
.. release-1.0.rst    Release 1.0 of Hazelton-NR
.. ===========================================================================

=======================================
Run record: release 1.0
=======================================

Release 1.0 is the design of commit c28622a, with the views of commit
cf996be and the records up to commit 7d66ea4.

``make signoff`` was run once in a clean clone of commit 7d66ea4 with an
empty build folder. It took 40 minutes and rebuilt synthesis, layout, GDS
and views, then ran the full sign-off, the scan shift, the reset check,
the equivalence of the routed netlist, ``make power``, ``make metrics``
and ``make view-check``. Every figure that the README gives came out the
same as in the main build: SIGNOFF PASS with 29 checks, full load 28.841
mW, idle 7.9%, half load 68.7%, insertion 310.1 ps and skew 47.1 ps at SS,
SLVT 5.444%, starting utilization 53.16%, 16 of 16 chains, 5 of 5 outputs
known, 1,818 of 1,818 points proven, and all three models within 2 ps. The
lock check was not applicable in the clone. The target exits with an error, only because ``make power``
reports the half-load miss.

``signoff run signoff/hazelton_nr.toml -j 6 --release --out
build/so-release`` on the main build gave::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hazelton_nr: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars pass because the command does not judge the power ratios
of the specification. The half-load miss stands in ``signoff/pending``
under a key of the project's own, so the release does not meet every
target of the specification. The rtl check notes that 833 of 43,730
compare points rest on 20,000 random cycles; the project's equivalence
job proves them.

The DRC deck was also run on seeds 2 and 3 of this layout, with no
violation (run table).

Not checked at the release: the per-group worst paths beyond the five that
sign-off reports, and the placement of two instances at an ISP level.
