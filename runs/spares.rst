.. ===========================================================================
.. spares.rst    Run record of the spare cells, release 1.2
.. ===========================================================================

=====================================
Run record: spare cells, release 1.2
=====================================

Release 1.2 adds the spare cells of Hazelton-NR specification, section 15,
to release 1.1's routed database, with the function unchanged. The stage
is ``flow/lib/spare_cells.tcl`` with the held-wire routing of
``flow/lib/held_route.tcl``, ``scripts/def_splice.py`` and
``flow/lib/held_finish.tcl`` (``make spares-layout``). It reads
``build/hazelton_nr_eco1/final.odb`` and writes its own database in
``build/hazelton_nr_spares``, in 45 s. The plan and its stage were
reviewed before the build (design review, section 6).

1. Plan figures
===============

The spare check (``make spares-check``) measures the routed DEF against the
plan file ``flow/hazelton_nr/spares.tcl``.

=====================================  ==========================================
Figure                                 Release 1.2
=====================================  ==========================================
Groups, cells                          57 groups, 1,330 cells (57 x 23 + 19
                                       clock gates)
Spare area                             169.8 um2, 1.59% of the other 10,655.9
                                       um2 (floor 1%)
Worst distance to a group centre       17.3 um (``_077268_`` to group 21;
                                       limit 25 um)
Groups per 1,000 um2                   core 2.30, configuration 2.78, control
                                       5.74, output 10.44
Tie-off                                2,850 inputs of 1,159 spares on their
                                       group's tie cells, largest tie fan-out
                                       22, no spare output connected
Group centres from the plan            at most 0.6 um (group 38)
=====================================  ==========================================

2. Ceilings of the goals
========================

The ceilings of ``signoff/hazelton_nr_spares.toml`` were set from the plan
before the final run. ``cells_added`` is the plan's count, 1,330, and
``cells_removed`` and ``cells_moved`` are 0, since the stage only adds
cells with every start cell locked. The routed nets are the 171 tie nets
and the held signal nets whose M2 wires lie over a new pin, which the
stage counts (743 for this plan); the ceiling on ``nets_rerouted`` is the
tie nets plus that count and a quarter of it again, 1,100.

3. Held wiring
==============

The first build routed the tie nets with every other wire held, but also
routed the 13 clock nets whose M2 wires lay over new pins. One of them,
the root net of the settings gate's tree, came out 3.1 fF heavier, and the
hold slack of the scan link into ``u_config.strength_q[4]`` fell from
+6.6 to +2.6 ps at FF in the stage's own timing. Clock nets are now never
routed again. The second build routes 914 nets (171 tie nets and 743
released) and holds 69,040. ``scripts/wire_diff.py`` on the two DEFs finds
630 common nets rewired and 171 new nets, all of them named by the stage,
and no net rewired that it did not name. Two builds from the same inputs
gave the same DEF, netlist and parasitics.

4. Sign-off
===========

``signoff run signoff/hazelton_nr_spares.toml -j 8 --record`` (run
so-spares-final, at commit e51b8c1, whose layout stage is that of 9495d26) ends with the lines
below; the check lines between them all read PASS.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 461 s
    PASS  frozen       7 of 7 items passed, 465 s
            note: clock_tree: frozen.except allows 133 changes
    PASS  slack        36 of 36 items passed, 527 s
    PASS  drc          3 of 3 items passed, 1804 s
    PASS  ir           2 of 2 items passed, 1853 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS hazelton_nr_spares: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... setup_slack_ns=0.023992 hold_slack_ns=0.004502 ...

The frozen figures as sign-off reports them:

===============  =======  =======
Figure           Value    Ceiling
===============  =======  =======
cells_added      1,330    1,330
cells_removed    0        0
cells_resized    0        -
cells_moved      0        0
nets_rerouted    801      1,100
===============  =======  =======

Sign-off counts 801 rerouted nets against the 914 that the stage routed,
since some of the released nets came back with their old wires. The first
sign-off run (so-spares1) failed the frozen check on the clock tree: the
114 spare flops and 19 spare clock gates count as clock-tree cells, though
their clock pins are tied low. They are listed under ``except`` with that
reason.

5. Before and after
===================

The table compares release 1.2 with release 1.1 (run so-eco-final2 and
the project's scripts on its layout). The scripts ran on the layout of
so-spares-final: ``make power``, ``make metrics``, ``make scan-shift``,
``make reset-xcheck`` and ``make spares-equivalence``.

=================================  ==================  ==================
Figure                             Release 1.1         Release 1.2
=================================  ==================  ==================
Setup slack, SS (sign-off)         +23.8 ps            +24.0 ps
Hold slack, FF (sign-off)          +4.4 ps             +4.5 ps
Full-load power, TT                28.871 mW           28.888 mW
Idle, half load, 2 of 5            7.9%, 68.7%, 57.4%  7.9%, 68.7%, 57.4%
Clock insertion / skew at SS       312.2 / 47.5 ps     312.2 / 47.6 ps
SLVT share (spares apart)          5.45%               5.45% (3,559 of
                                                       65,289)
Utilization, routed                55.64%              55.64%, 56.17%
                                                       with the spares
Throughput, cycles per 1,000 px    1,268               1,268
Scan shift                         16 of 16 chains     16 of 16, 114
                                                       spare flops apart
Reset check                        5 of 5 outputs      5 of 5
Equivalence of the routed netlist  1,818 of 1,818      1,818 of 1,818
                                                       (release 1.1 RTL)
=================================  ==================  ==================

The spares add 0.017 mW to full load at TT, their leakage and the tie
nets' share. Release 1.1's timing models meet release 1.2's block within
4.7 ps at SS (``out_valid``, late clock-to-output), 2.9 ps at TT and 2.2
ps at FF, against the 2 ps of the view check, so release 1.2 is timed with
its own models (``views/spares/``), which pass the view check.

No path runs through the spares, whose outputs are open. The worst setup
path is the one of release 1.1 (``u_config.coring_q[2]`` through the
coring compare to ``u_detail.correction_pending_data``).

6. Checks not run or not met
============================

- Half-load power stays pending (specification, section 12.2).
- The floorplan check is written for placed databases. On the routed DEF
  it fails only its placed-utilization item, which counts fill; its scan
  items pass with the spares counted apart. CI runs it on the placed
  database with spares.
