.. ===========================================================================
.. release-3.0.rst    Release runs of release 3.0 (revision C)
.. ===========================================================================

=============================
Run record: release 3.0
=============================

Release 3.0 is revision C's layout of commit 92a9d82, with its records and
checks up to the head. Its two sign-offs were recorded in runs so-c-final
(``hazelton_nr_c``) and so-c1125-final (``hazelton_nr_c_1125``). This
record gives the ``--release`` runs of both configurations and the CI run,
and lists the release runs that are still to be made.

1. Release runs
===============

``signoff run --release`` on the recorded layout at commit a48b7cf, one
configuration after the other, each alone on the machine:

.. code-block:: text

    SIGNOFF PASS hazelton_nr_c: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hazelton_nr_c_1125: 30 passed; not applicable: frozen, antenna, levels, faults

Both compared their records (26 of 26 figures within their bounds) and
gave the recorded slacks: setup +25.4 ps at 800 ps and +113.1 ps at 889 ps,
hold +8.1 ps. The gate bench of tests/bench does not count at a release;
without it the mutant check caught 27 of 30 over all modules and 16 of 20
in control logic, above its bars of 26 and 14.

2. CI
=====

``.ci/run`` with ``env -i`` and an empty HOME on a clean clone of commit
6e18772 passed in 997 s, beside the second sign-off of the released layout:
lock, design, bench, coverage and mutants on ``hazelton_nr_c`` (SIGNOFF
PARTIAL with its five checks passed), the twelve bench runs in four states
with the gating, branch and credit checks (12 of 12), the flow through
global placement at 800 ps with the floorplan check (98 of 98), the scan
shift of its netlist (16 of 16), its equivalence proof (1,827 of 1,827
points, 30 s), ``--early`` and the spare check with its self-test. Later
commits change documents and records only.

3. Runs still to be made
========================

- One uninterrupted ``make signoff`` in a clean clone with an empty build
  folder, at a commit that holds the recorded rows, alone on the machine.
- One ``make releases`` run (release 2.0 from 3fe96ba, then releases 1.0 to
  1.3 from 2a97655), also alone.

Each takes one to three hours and must not run beside another sign-off,
so they were left for a session of their own.
