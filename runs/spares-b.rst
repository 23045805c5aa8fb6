.. ===========================================================================
.. spares-b.rst    Run record of revision B's spares before placement
.. ===========================================================================

=====================================================
Run record: spare cells before placement, revision B
=====================================================

Revision B builds the 57 spare groups of Hazelton-NR specification, section
15, in the floorplan stage and fixes them before global placement. The
runs below used ``make gds THREADS=4`` on the synthesized netlist of commit
e3449e3, which is release 1.3's function. The layout without spares is the
one that the same netlist gave at e3449e3.

1. Group centres
================

The centres of release 1.2's plan were chosen from release 1.1's layout.
Three layouts with the spares were built to judge them: the first with
groups 49, 50, 53 and 54 moved to where the layout without spares had put
their logic, the second with release 1.2's plan unchanged, and the last
with the plan as committed (c783d50). The table gives where the logic of
the extra groups lies in each routed layout (register means, the settings
gate's own place, and the x range of the output and control register boxes
that the spare check uses).

=============================  ============  ============  ============  ============
Logic                          No spares     First trial   Plan of 1.2   Committed
=============================  ============  ============  ============  ============
Coring registers               (167, 83)     (194, 89)     (193, 79)     (193, 90)
Settings gate                  (123, 84)     (124, 82)     (107, 87)     (110, 77)
Correction registers           (170, 93)     (188, 91)     (181, 94)     (191, 93)
Output register box, x         110 to 131    58 to 78      50 to 68      54 to 69
Control register box, x        22 to 103     20 to 53      18 to 52      19 to 49
=============================  ============  ============  ============  ============

The spares, though they connect to no logic, change the placement. In the
layout without them the output unit sits at x 110 to 131, and in all three
layouts with them at x 50 to 78, where release 1.1 had it. The first
trial's move of groups 53 and 54 was therefore taken back. The coring
registers lie at x 191 to 196 in every layout with spares, beside the
correction registers of the detail rows, so group 49 moves from (150, 84)
to (193, 84). The clock tree places the settings gate between (107, 77)
and (124, 87), so group 50 moves from (104, 74) to (114, 82). The other
groups stay.

2. Checks
=========

The spare check passes on both DEFs of the committed layout.

.. code-block:: text

    gplace.def
    spare_check: count PASS 57 groups of 57 planned, 1330 spare cells, 169.8 um2 against 10096.9 um2 of other cells (1.68%, floor 1.00%), centres at most 0.3 um from the plan (group 56)
    spare_check: spread PASS worst rebuffer2551 (INVx2_ASAP7_75t_SL at 92.5, 2.3) 22.69 um from group 28, limit 25.0 um, 59555 cells
    spare_check: density PASS whole core 2.30 groups per 1000 um2, configuration 2.63 (4 in x 193-220, y 6-63), control 3.34 (2 in x 19-49, y 65-85), output 3.23 (1 in x 53-70, y 81-100)
    spare_check: tieoff PASS 2850 inputs of 1159 unused spares tied in their own group, 0 used, largest tie fan-out 22 (spare_57_tielo_2)
    final.def
    spare_check: count PASS 57 groups of 57 planned, 1330 spare cells, 169.8 um2 against 10660.9 um2 of other cells (1.59%, floor 1.00%), centres at most 0.3 um from the plan (group 56)
    spare_check: spread PASS worst hold5996 (BUFx4_ASAP7_75t_R at 57.3, 46.3) 16.84 um from group 02, limit 25.0 um, 64889 cells
    spare_check: density PASS whole core 2.30 groups per 1000 um2, configuration 2.68 (4 in x 193-219, y 6-63), control 3.36 (2 in x 19-49, y 65-85), output 3.23 (1 in x 54-69, y 81-100)

The density figures clear the core's 2.30 by less than release 1.2's
(2.78, 5.74 and 10.44), because the units now settle beside their extra
groups rather than under them. The output box holds only group 53, and
group 54 and band group 19 lie 2 to 9 um east of it.

The floorplan check passes 98 of 98 items on ``gplace.def``, with 14,287
flops on the 16 chains and 114 unused spare flops apart. The equivalence
check of ``gplace.v`` proves 1,818 of 1,818 points, and ``signoff run
--early`` on ``gplace.def`` passes placement, exceptions, constrained
(19 of 19) and sdc. The scan shift passes 16 of 16 chains on the routed
netlist. Every one of the 1,330 spares in ``final.def`` has the master and
place that the floorplan gave it, and is FIXED. The clock tree has 14,297
sinks, as without the spares.

The floorplan stage stops on a group centre over a macro: with group 44
moved to (10, 125), ``spare_44_nor2_2`` landed 12.5 um from its centre,
over the 6 um limit. The routed-database stage ``spare_cells.tcl`` still
runs on a layout without spares: on revision B's layout without them it
added 1,330 cells with no start cell moved (farthest spare 4.1 um from its
centre), and the spare check passed.

3. Before and after
===================

The table compares the routed layout without spares with the committed
one. Cell counts and areas leave the spares out.

=================================  ==================  ==================
Figure                             No spares           Spares placed
=================================  ==================  ==================
Setup slack (final ``eco:`` line)  +20.2 ps            +25.9 ps
Hold slack (same line)             +6.8 ps             +8.4 ps
Logic cells                        64,793              64,889 (+1,330
                                                       spares)
Starting utilization               53.2%               53.2%, 53.7% with
                                                       the spares
Routed utilization                 55.51%              55.65%, 56.19% with
                                                       the spares
SLVT share (spares apart)          5.70%               6.45%
Clock insertion / skew at SS       319.1 / 54.1 ps     296.7 / 36.3 ps
Router DRC, antennas               0, 0                0, 0
Cell density, 10 um squares at     46.6%               48.5% (45.4% logic)
the group centres
=================================  ==================  ==================

The two trial layouts closed at +9.2 and +5.6 ps (first trial) and at
+16.2 and +6.6 ps after one repair round (plan of 1.2). Setup slack ranges
from +9.2 to +25.9 ps over these four layouts of one netlist, so the
difference in the table is not an effect of the spares alone.

4. Not run
==========

The full sign-off, the power figures, the views and their check and the
reset check were not run on this layout. On ``final.def`` the floorplan
check fails only its placed-utilization item, which counts fill, as on
release 1.2. The routed-database stage was checked up to its placed DEF,
without its held-wire routing.
