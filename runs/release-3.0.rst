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
``make signoff`` and the CI run, and lists the run that is still to be
made.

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
commits change documents and records only.

4. Run still to be made
=======================

One ``make releases`` run (release 2.0 from 3fe96ba, then releases 1.0 to
1.3 from 2a97655), alone on the machine. It takes two to three hours and
must not run beside another sign-off, so it was left for a session of its
own.
