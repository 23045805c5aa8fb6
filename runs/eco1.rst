.. ===========================================================================
.. eco1.rst    Run record of ECO 1, coring of the coarse correction
.. ===========================================================================

=======================================
Run record: ECO 1, release 1.1
=======================================

ECO 1 adds the coring threshold of configuration field 0x04 (Hazelton-NR
interface, sections 3.3 and 4.3) to release 1.0 without a new layout. The
RTL, model, generator, testbench and cases are the patch
``eco/coring.patch``, which make applies to a copy of the tree in
``build/hazelton_nr_eco1/tree``. The layout is a scripted stage,
``flow/lib/eco_layout.tcl``, that reads release 1.0's routed database
``build/hazelton_nr/final.odb`` and writes its own in
``build/hazelton_nr_eco1``. Release 1.0 is still rebuilt by the same
targets and scripts as before.

1. Patch and edits
==================

The patched RTL is synthesized by the frozen synthesis script with the same
settings. Gate and net names differ from release 1.0's, so
``scripts/eco_cones.py`` pairs the two netlists by value. It simulates the
patched netlist and the routed netlist of release 1.0 on the same 2,048
random states of the registers, macros and ports, and takes every register
input whose value differs, or whose cone reads a new register, as changed.
Each changed cone is copied from the patched netlist down to the nets whose
values a routed net already carries. Values that agree by chance cannot
pass unseen, because the routed result is proven against the patched RTL.
The size of the patch, before any layout, is given below.

============================================  ==========
Figure                                        Value
============================================  ==========
Synthesized cells, release 1.0 / patched      56,902 / 57,072
Changed registers (collector and pending      104
word of the correction writer, 52 bits each)
New registers (``coring_q[3:0]``,             5
``field_coring_q``)
Gates copied from the patched netlist         197
Routed nets shared by the copied cones        79
Nets named by the edits                       353 (202 new)
Nets whose pins the edits change              472
============================================  ==========

The edits were checked on two other patches before this one. A netlist
compared with itself gave no edit, and a trial change of the strength rule
with one new register gave the 10 registers and 16 gates expected. A first
version that compared structure rather than values marked 8,123 register
inputs as changed, because synthesis restructures unchanged logic, and it
was dropped.

2. Ceilings of the ECO's goals
==============================

The ceilings of ``signoff/hazelton_nr_eco1.toml`` were set from the table
above before the final run. ``cells_moved`` is 0, since every start cell
stays in place. ``cells_added`` may reach the 202 cells of the edits plus
one repair buffer for each of the 109 register inputs that the patch
drives, 311 in all. ``nets_rerouted`` may reach three times the 472 nets
that the edits touch, 1,416, for the neighbouring nets that the router can
move to make room.

3. Layout stage
===============

The stage takes the fill out, applies the edits, and sweeps the gates that
nothing reads any longer (161 cells: the old collector cones, their
repair buffers and inverters). The new cells start at the mean of the cells
they connect to and are legalized with every start cell locked. Each new
register takes the clock leaf of the nearest register under the same clock
gate, and joins the scan chain just ahead of the nearest old register. The
touched nets lose their wires and are routed again incrementally, and the
fill goes back. A routed repair round then runs while setup or hold slack
is below its margin. It may buffer and size the new cells only, and mends a
hold miss with one buffer at its end pin. Setup repair shifted two start
flops by 0.05 and 0.11 um, and the stage puts them back before
legalization. The whole stage takes about 90 s on 8 threads.

The first recorded sign-off of the ECO (run so-eco-final, commit 9743752)
passed, but read hold at +0.4 ps on the new scan link into
``u_config.coring_q[0]``, where the stage had read +3.6 ps. The registers
that the ECO adds, changes or stitches now get a hold margin of 6 ps in the
routed repair, the rest keep the stage's 2 ps. That added two buffers
(commit a3a4e46), and sign-off's worst hold went to +4.4 ps, on release
1.0's ``scan_in[1]`` link (run so-eco-slack). An earlier trial (run
so-eco-t1) had found 17 nets with partial parasitics, all on the new
registers, whose bus brackets were not escaped as the database holds them;
the stage now names them so.

========================================  ==========  ==========
Stage figures (the stage's extraction)    Setup ps    Hold ps
========================================  ==========  ==========
Release 1.0, read by the stage            +18.2       +4.7
Edits routed, before repair               -44.0       -1.7
After one repair round (14 buffers)       +19.3       +3.6
========================================  ==========  ==========

Nine endpoints missed setup before repair. The worst was
``u_output.credit_ok_q``, at -44.0 ps on its path from the ``out_ready``
port, which the edits do not touch. The cause of that loss was not found.
The repair round buffered those paths (14 buffers, and 17 sizings of new
cells), after which the stage read +63.2 ps on that path. The hold miss of
-1.7 ps was gone after setup repair, so no hold buffer was needed.

4. Sign-off
===========

``signoff run signoff/hazelton_nr_eco1.toml --record --out
build/so-eco-final2`` on the layout of commit a3a4e46 gave::

    PASS  frozen       7 of 7 items passed, 361 s
            note: placement: frozen.except allows 161 changes
            note: clock_tree: frozen.except allows 5 changes
    PASS  mutants      2 of 2 items passed, 425 s
    PASS  ir           2 of 2 items passed, 1108 s
    PASS  rtl          7 of 7 items passed, 1196 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hazelton_nr_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen figures are given below against the ceilings of section 2.

==================  ========  ========
Figure              Value     Ceiling
==================  ========  ========
``cells_moved``     0         0
``cells_added``     218       311
``cells_removed``   161       (except)
``cells_resized``   0         none
``nets_rerouted``   565       1,416
==================  ========  ========

Of the 565 rerouted nets, 218 are new and 161 are gone with the removed
cells. Of the 186 nets that stayed and changed, one is a clock net: the
leaf of the settings gate, which took four of the new registers. The router
moved no other clock wire.

The worst paths (``scripts/path_table.py build/so-eco-final2``) are listed
below. No path through the new compare is among the worst five setup
paths, and the two new scan links that read lowest before the fix are no
longer among the worst five hold paths.

=====  ========  ========  ===============  ==============================================  ====================================================
Mode   Check     Slack ps  Group            Start                                           End
=====  ========  ========  ===============  ==============================================  ====================================================
func   setup SS  +23.8     lane arithmetic  g_lane[0].u_lane.stage1_difference[24]$_DFF_P_  g_lane[0].u_lane.stage2_square[67]$_DFF_P_/D
func   setup SS  +24.6     lane arithmetic  g_lane[0].u_lane.stage1_difference[0]$_DFF_P_   g_lane[0].u_lane.stage2_square[22]$_DFF_P_/D
func   hold FF   +4.4      scan chain link  scan_in[1]                                      u_window.g_window[2].sums[47]$_DFF_P_/SI
func   hold FF   +4.8      scan chain link  g_lane[3].u_lane.stage5_pixel[0]$_DFF_P_        u_config.strength_q[4]$_DFFE_PP_/SI
=====  ========  ========  ===============  ==============================================  ====================================================

The rtl check notes that 832 of 43,745 compare points rest on random
cycles, as for release 1.0. ``make eco1-equivalence`` proves the ECO's
routed netlist against the patched RTL in full (1,818 of 1,818 points, 29
s), and it was seen to fail on that netlist against release 1.0's RTL.

5. Before and after
===================

The figures of release 1.0 come from the layout of commit c28622a (run
so-final and the project's scripts), those of release 1.1 from the ECO's
layout of commit 9743752.

=================================  ================  ================  ======================
Figure                             Release 1.0       Release 1.1       Source
=================================  ================  ================  ======================
Setup slack, SS                    +23.3 ps          +23.8 ps          sign-off
Hold slack, FF                     +3.1 ps           +4.4 ps           sign-off
IR drop, worst rail                0.53%             0.53%             sign-off
Port skew                          28.0 ps           29.6 ps           sign-off
Coverage, lines / branches         99.6% / 98.4%     99.6% / 98.4%     sign-off
Throughput, cycles per 1,000       1,268             1,268             sign-off bench
pixels
Full load                          28.841 mW         28.871 mW         ``make power``
Idle                               7.9%              7.9%              ``make power``
Half load (bound 66.3%)            68.7%             68.7%             ``make power``
2 of 5 (floor 54.6%)               57.4%             57.4%             ``make power``
Insertion, SS / TT / FF            310.1 / 229.9 /   312.2 / 231.8 /   ``make metrics``
                                   187.5 ps          188.2 ps
Skew, SS / TT / FF                 47.1 / 31.4 /     47.5 / 32.3 /     ``make metrics``
                                   25.9 ps           25.5 ps
SLVT share                         5.44%             5.45%             ``make metrics``
Utilization, start / routed        53.16% / 55.61%   53.16% / 55.64%   ``make metrics``
Scan                               16 of 16 chains   16 of 16 chains   ``make scan-shift``
Reset                              5 of 5 known      5 of 5 known      ``make reset-xcheck``
Timing models against the block    within 0.95 ps    within 0.95 ps    view check
=================================  ================  ================  ======================

The five new registers joined four chains: chain 10 took two, chain 11 one
and two chains of 892 one each. The chains are now 5 of 892, 9 of 893, one
of 894 and one of 895 flops. Half-load power stays pending at 68.7% for
both releases, against the bound of 66.3% of the specification (section
12.2).

The models of release 1.0, checked against the release 1.1 block by the
view check, miss by up to 7.6 ps at SS, on the early clock-to-output of
``out_data[15]``. Neither the output net of its register nor its clock
nets were rerouted. Their extracted load rose by 1.0 fF and the clock
arrival by 1.9 ps, which points at the coupling to rerouted neighbouring
wires. This was not traced further.

6. What was not run
===================

The placement advice for two instances was not tried at an ISP level, as
for release 1.0. The macro figures rest on the typical-only view and are
estimates. The DRC deck ran on its default draw of 69 of 345 windows only.
