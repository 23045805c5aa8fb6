.. ===========================================================================
.. revision-e.rst    Run record of revision E (release 5.0)
.. ===========================================================================

====================================
Run record: revision E, release 5.0
====================================

Revision E is release 4.0's block with ten fakeram_256x128 macros, taking
stripes of up to 1,040 raw columns, at the specification's 53% starting
utilization (specification, section 18). Flow figures below are the flow's
own reports; sign-off figures come from the named sign-off runs. Power
comes from ``make power`` at TT with the testbench's load runs of
``tests/cases/e/`` at 0.800 ns. Figures that rest on the macro's
typical-only view are estimates.

1. Stores and registers
=======================

The RTL change is commit 5dbe2b6. The search store keeps release 4.0's
word counts and bank mapping and packs ten samples a word, so its prefetch
entries, collect registers and write buffers double in width. The detail
store packs ten fine results and eight corrections a word in its unchanged
rings (specification, sections 18.3 and 18.4). Synthesis gave the figures
below, both at high effort with the same script.

==========================  ==============  ==============
Figure                      Release 4.0     Revision E
==========================  ==============  ==============
Cells with the macros       51,417          59,656
Cell area                   8,120 um2       9,721 um2
Macro area                  7,022 um2       14,045 um2
Cells at the floorplan,     9,308 um2       11,368 um2
scan flops counted
==========================  ==============  ==============

On release 4.0's cases, ``make bench-rtl`` passed 11 of 12 runs on the new
RTL; the malformed run writes a width of 1,000, which revision E takes
(verification document, section 3.3). On revision E's cases it passes 12
of 12 in four states, with the gating, branch and credit checks.

2. Trial outlines
=================

Three trials at 53% starting utilization and ratios of 1.4, 1.5 and 1.6
were taken through the clock tree and global route from the same netlist,
with scan flops, clock gates, OCV and uncertainty in, at 800 ps. Full-load
power was measured on each with the 1,040-column workload and parasitics
estimated from placement; ``make power`` on release 4.0's global route gave
30.429 mW against 30.099 mW on its routed layout, so these estimates read
about 0.33 mW high. The demand ratios are those of ``make congestion``
(``scripts/congestion_map.py``), which count each net once in every gcell
that its guides cover, so they compare the trials and do not give the use
of the tracks.

=========================  ===============  ===============  ===============  =================
Figure                     1.4              1.5              1.6              1.4, density 0.80
=========================  ===============  ===============  ===============  =================
Core (um)                  260.44 x 184.14  269.84 x 177.66  278.26 x 172.26  260.44 x 184.14
Macro channel              15.45 um         17.33 um         19.01 um         15.45 um
Worst slack, placed        +3.4 ps          -14.5 ps         +5.6 ps          +6.6 ps
Worst slack, tree          +13.9 ps         +13.4 ps         +13.8 ps         +12.6 ps
Worst slack, global route  +10.3 ps         +21.5 ps         +9.5 ps          +9.1 ps
Hold, global route         +7.4 ps          +8.6 ps          +7.3 ps          +7.2 ps
Mean insertion / skew, SS  304.7 / 22.9     300.5 / 23.0     285.7 / 21.1     300.2 / 29.5
SLVT                       4.7%             10.4%            4.5%             5.5%
Edges over capacity        3                5                13               8
Demand, core mean / 95th   47.4 / 137.7     46.7 / 137.9     47.2 / 137.6     46.1 / 145.4
Demand, window and lanes   100.8 / 136.1    100.4 / 133.9    98.6 / 134.7     105.8 / 146.1
Full load, estimated       31.060 mW        31.921 mW        31.250 mW        30.696 mW
Idle                       2.4%             2.5%             2.3%             2.2%
=========================  ===============  ===============  ===============  =================

Every edge over capacity had free tracks on another layer. The first
trials put each macro's clock gate where placement left it: at a ratio of
1.5 the gate of ``u_detail.u_bank_4`` stood 117.6 um from its clock pin,
which sits at the north end of the pin edge, and the clock stage stopped
on the 100 um reach. The floorplan now fixes each gate in the first row
under its macro in front of the pin edge, about 87 um from the pin, and
the trials above were made again with it.

The ratio of 1.4 was chosen: it gave the least full-load power of the
three ratios, the stream pins the most room below the macro row (only the
top three pins of each group stand beside an end macro's halo, against
half of them at 1.5 and all of the upper half at 1.6), and no real
overflow. Its mean insertion of 304.7 ps in the flow's report was over the
300 ps aim, and the
estimate of 31.06 mW, about 30.73 mW once routed, left no room under the
30.7 mW aim. The logic filled the band at about half its area, so a placer
density of 0.80 in place of release 4.0's 0.72 was tried on the same
outline (last column): it cut the estimate by 0.36 mW at the cost of more
demand around the window and lanes, with the same slack. It was kept
(commit of section 3).

The maps below are drawn from blue (no demand) to red (twice the supply),
with the box of the window and lane registers in white.

.. image:: ../doc/images/revision-e-trial-14.png
   :alt: Routing demand of the trial at a ratio of 1.4

.. image:: ../doc/images/revision-e-trial-15.png
   :alt: Routing demand of the trial at a ratio of 1.5

.. image:: ../doc/images/revision-e-trial-16.png
   :alt: Routing demand of the trial at a ratio of 1.6

.. image:: ../doc/images/revision-e-trial-14-dense.png
   :alt: Routing demand of the trial at a ratio of 1.4 and a density of 0.80

3. Released layout
==================

The released layout is the one that ``make final`` built in the main build
folder at commit f26b972, by the committed flow at the default 8 threads,
from the floorplan to the repaired routed database in about three minutes
after synthesis. At the commit before it, a second build from the
floorplan gave the same final DEF, byte for byte. The flow's reports give
the figures below.

========================  ==============  ==============
Figure                    Global route    Final
========================  ==============  ==============
Worst slack, SS, 800 ps   +19.2 ps        +19.9 ps
Worst hold, FF                            +8.9 ps
SLVT cells                4.8%            4.7%
Routing violations                        0
========================  ==============  ==============

Five layouts before it did not become the release; each fault was found
by a check and mended in the flow, and the table of runs keeps them
(``route-e2`` to ``route-e6``).

- The layout of 52450de failed sign-off's hold at FF by 2.4 ps on three
  paths from the request registers of ``u_search.u_bank_3`` and
  ``u_bank_0`` into their macros, which the flow timed at +4.8 ps: the
  flow gave the capture clock at the macro pin 197.4 ps and sign-off 202.8
  ps, so sign-off's extraction of the wire from each macro's gate to its
  pin reads about 5 ps more. The repair stage
  (``flow/hazelton_nr/eco_route.tcl``, commit d98a6af) now sets 8 ps more
  hold uncertainty on the macro clock pins while it repairs, and one round
  clears them.
- That layout failed ``make lef-check``: its 34 south pins stood 0.033 um
  from release 4.0's offsets from the edge's centre, over the half track
  that the check allows, because the two dies' centres fall at different
  places between M5 tracks. The die was widened by three sites (commit
  412e370, specification section 18.6).
- The layout of 412e370 signed off at 1.25 GHz (run so-e-3) but failed
  ``make spares-check``: 19 of 59 spare groups held a clock gate, one short
  of one in every three, because the nine groups that global placement adds
  counted from one again. The gate now goes by the group's number in the
  whole plan (commit 69737cb).
- The layout of 69737cb gave 31.355 mW at full load, 0.96 mW over that of
  412e370, although only the spare gates had moved: its global-route repair
  sized every cell together on a failing path and swapped 5,626 cells to
  faster thresholds (SLVT from 5.4% to 10.3% of the cells). That repair now
  sizes only the cells of failing paths (``-few_cells``, commit 9c8083e).
- The layout of 9c8083e signed off at 1.25 GHz (run so-e-5: setup +14.2
  ps, hold +9.2 ps) and gave 30.671 mW, but CI's spare check failed on its
  global placement: a request flop of ``u_search.u_bank_4`` stood in the
  4 um halo gap between two macros that stand back to back, 33.15 um from
  every spare group, where no cell can be legalized. A hard placement
  blockage over the gap left global placement unchanged, so the stage now
  ends with a detailed placement (commit f26b972), and the spare check
  passes on it (22.01 um).

The floorplan check was seen to fail on a bad input with its new rules:
with ``u_search.u_bank_1`` mirrored in a copy of the placed DEF, it failed
the macro's pin edge, its pin channel, its back-to-back rule and the
closest facing pair (108 passed, 4 failed).

4. Clock tree
=============

``make metrics`` on the released layout gives the tree at each corner.

======  ===========  ===========  ==========  ========  ===============================
Corner  Latest sink  Register     Earliest    Skew      Latest macro clock pin
                     mean         sink
======  ===========  ===========  ==========  ========  ===============================
SS      321.7 ps     304.0 ps     287.5 ps    34.2 ps   ``u_detail.u_bank_1``, +15.7 ps
TT      242.4 ps     228.3 ps     214.7 ps    27.7 ps   ``u_search.u_bank_2``, +11.2 ps
FF      204.5 ps     187.2 ps     174.1 ps    30.4 ps   ``u_search.u_bank_2``, +9.4 ps
======  ===========  ===========  ==========  ========  ===============================

The latest sink at SS is a read data register of ``u_search.u_bank_0``,
next to its macro, and the macro clock pins arrive up to 15.7 ps after the
register mean, because the tree builder buffered the 87 um wire from each
macro's gate to its pin. Insertion meets the limit of 350 ps and misses
the aim of 300 ps by 21.7 ps; skew meets its aim of 60 ps. Release 4.0's
tree measured 285.9 ps at a farthest distance of about 345 um, against
about 440 um here. No attempt aimed at the insertion aim was made beyond
the trunk's tap at the centre of the sinks; moving the macro clock gates up
to their pins, so that the tree balances them as sinks, was not tried.

5. Power
========

``make power`` on the released layout, at TT with extracted parasitics and
the load runs of ``tests/cases/e/`` at 0.800 ns:

============  ==========  ========  =============  ==========
Load          Cells       Ratio     Bound          Result
============  ==========  ========  =============  ==========
Full load     30.506 mW   100.0%    aim 30.7 mW    met
Idle          0.683 mW    2.2%      limit 15%      met
Half load     21.076 mW   69.1%     63.7%          missed 60%
2 of 5        17.724 mW   58.1%     51.4%          check
============  ==========  ========  =============  ==========

The macros add 3.932 mW at full load, an estimate from their typical-only
view. Three changes aimed at full load, each measured with ``make power``:

==================================  ==============================  ===========
Change                              Layout                          Full load
==================================  ==============================  ===========
Ratio of 1.4 of the three trials    Routed, density 0.72            30.637 mW
Placer density 0.80                 Routed, 52450de                 30.333 mW
                                    Routed, 412e370                 30.392 mW
                                    Routed, 69737cb (repair sized   31.355 mW
                                    every cell)
Global-route repair of failing      Routed, 9c8083e                 30.671 mW
paths only                          Routed, f26b972 (released)      30.506 mW
==================================  ==============================  ===========

The aim is met by 0.194 mW. The figures of the same flow moved by up to
1 mW between layouts that differed only in their spare cells, through the
cells that repair swapped to faster thresholds, so the margin rests on
the flow's repair as much as on the design. Half load stays in the pending
row ``half_load_power`` with revision E's figure; no attempt in this
revision aimed at it.

6. Sign-off
===========

Both configurations sign off the released layout. The runs were made with
``--record``, which writes the figures to ``runs/signoff.csv`` in place of
comparing them.

=====================  ==================================  ==================================
Figure                 ``hazelton_nr_e`` (so-e-6)          ``hazelton_nr_e_1125`` (so-e1125-4)
=====================  ==================================  ==================================
Verdict                SIGNOFF PASS, 29 checks             SIGNOFF PASS, 29 checks
Setup, SS              +27.9 ps at 800 ps                  +109.1 ps at 889 ps
Hold, FF               +8.3 ps                             +8.3 ps
IR drop                0.59% VDD, 0.56% VSS                0.53% VDD, 0.50% VSS
Clock slew, TT         35.3 ps                             35.3 ps
Standard cells,        30.203 mW                           27.158 mW
sign-off's activity
Mutants                30 of 30, control 17 of 20          30 of 30, control 17 of 20
Coverage               99.6% lines, 99.3% branches         99.6% lines, 99.3% branches
=====================  ==================================  ==================================

The mutant survivors 93, 96 and 111 are argued in the verification
document, section 5. Survivor 26 of the first run (sign-off of 52450de)
got a better test, the 44-column frame of the borders run (commit
cc1a59a), and the later runs caught it. The layouts of 412e370 (run
so-e-3: setup +25.5 ps, hold +9.7 ps) and 9c8083e (run so-e-5: +14.2 ps,
+9.2 ps) had also signed off at 1.25 GHz before the faults of section 3
were found on them.

The project's scripts on the released layout: the scan shift passes 16 of
16 chains; the reset check finds 5 of 5 outputs known on the RTL and the
netlist; the routed netlist is proven against its RTL on 2,806 compare
points, and the proof of a netlist with one changed gate fails as it
should; the scan inputs' hold at FF is +29.2 ps (``scan_in[12]``), 20.9 ps
over the other paths; ``make grade-timing`` passes; each corner's timing
model holds 303 of 304 figures within 2 ps and misses on ``in_valid``'s
setup for a falling input (pending row ``revision_e_view_check``); ``make
lef-check`` and ``make spares-check`` pass.

7. Worst paths
==============

``scripts/path_table.py`` on the run of ``hazelton_nr_e`` gives:

.. code-block:: text

    func   setup SS  +27.9     blend division          g_lane[0].u_lane.out_pixel[3]          u_blend.stage1_product[39]/D
    func   setup SS  +28.1     lane arithmetic         g_lane[2].u_lane.stage2_squares[156]   g_lane[2].u_lane.stage3_row_sum[73]/D
    func   setup SS  +28.3     detail store and merge  u_detail.lower_read[21]                u_detail.readable[2][1]/D
    func   setup SS  +29.4     blend division          u_blend.stage10_strength[1]            u_blend.out_correction[12]/D
    func   hold FF   +8.3      scan chain link         g_lane[3].u_lane.out_pixel[5]          g_lane[3].u_lane.stage6_pixel[8]/SI

The worst setup paths are those of release 4.0, from the lanes into the
blend and inside the lanes and the division, with the detail store's
readable flags, which compare a reader's 20-bit word count, plus one,
with its writer's, close behind. The worst hold paths are scan links,
repaired to the flow's margin.

8. What failed or was not run
=============================

- The insertion aim of 300 ps is missed (321.7 ps at SS), and half load
  stays 5.4 points over its bound.
- The timing models miss the view check on one figure at each corner
  (pending row ``revision_e_view_check``); its cause was not found.
- The ``--release`` runs of both configurations and a clean-clone ``make
  signoff`` of release 5.0 passed (run record release-5.0).
- Power, IR drop and the timing through the macros rest on the
  typical-only macro view and are estimates; IR drop takes the M9 pins as
  ideal sources.
- Two instances have not been placed together at an ISP level.

9. Assertions in shift and the scan-input hold check
====================================================

The RTL's 51 concurrent assertions rested only in reset, so they fired in
``shift``, where every clock gate passes every edge. Commit 7d2a675 lets
each of them rest while ``scan_en`` is high as well, and adds the scan mode
run to ``make bench-rtl`` (verification document, section 1). The run
failed on the RTL of e2fd08a and passes on the changed RTL:

.. code-block:: text

    bench-rtl: scan_mode: FAIL, exit 1, 1682 errors
    bench-rtl: 12 of 13 runs pass on /tmp/head-rtl/rtl
    ...
    bench-rtl: scan_mode: PASS
    bench-rtl: 13 of 13 runs pass on rtl

The first failures were ``request_outside_access`` and
``access_without_request`` of the macro wrapper at the third edge with
``scan_en`` high, followed by ``upper_pair_held``, ``read_into_full``,
``upper_start_held``, ``fine_pair_held``, ``feeder_underflow``,
``group_underflow`` and ``read_after_write``. Synthesis of the changed RTL
wrote a netlist equal byte for byte to that of e2fd08a, and the flow on
this machine rebuilt the layout of f26b972 from that netlist at 8 threads
with the same sign-off figures, so the released layout stands.

Both configurations were signed off again on that layout with the RTL of
7d2a675 (``--record``; the recorded figures did not change):

=====================  ==================================  ==================================
Figure                 ``hazelton_nr_e`` (so-e-7)          ``hazelton_nr_e_1125`` (so-e1125-5)
=====================  ==================================  ==================================
Verdict                SIGNOFF PASS, 29 checks             SIGNOFF PASS, 29 checks
Setup, SS              +27.9 ps at 800 ps                  +109.1 ps at 889 ps
Hold, FF               +8.3 ps                             +8.3 ps
IR drop                0.59% VDD, 0.56% VSS                0.53% VDD, 0.50% VSS
Standard cells,        30.203 mW                           27.158 mW
sign-off's activity
RTL proof              18,022 of 18,677 next states        the same
                       proven, 655 on random cycles,
                       0 differences in 64 runs
Mutants                30 of 30, control 17 of 20          30 of 30, control 17 of 20
Coverage               99.6% lines, 99.3% branches         99.6% lines, 99.3% branches
=====================  ==================================  ==================================

The survivors are 93, 96 and 111, as before. A first run of
``hazelton_nr_e`` on the rebuilt layout failed only its rebuilt check,
because the views had not been built yet; ``make views`` mended it.

The scan inputs' hold check of commit 08e0fd4 compares the scan inputs
with the other paths. On the run so-e-7:

.. code-block:: text

    scan_in_hold: scan inputs +29.2 ps (scan_in[12] -> g_lane[3].u_lane.out_pixel[11]$_DFF_P_/SI, shift)
    scan_in_hold: other endpoints +8.3 ps (g_lane[3].u_lane.stage6_pixel[8]$_DFF_P_/SI, func)
    scan_in_hold: PASS, 20.9 ps over the rest, 10 ps asked

With the scan inputs 15 ps earlier at their hold (``make
scan-in-hold-bad``) it gives 5.9 ps over and MISS, and a missing run
folder fails. Its worst other endpoint, +8.308 ps, is a scan link and
lies 0.03 ps under sign-off's hold slack of +8.336 ps, since the check
times with the router's timer and sign-off with its own. With both modes
in one session the func scene moved the scan inputs' slack from +33.9 to
+30.3 ps, so each mode has a session of its own. The release check's new
judgment of releases 3.0 and 4.0 was tried on a short synthetic log and
report only (12.2 ps over at a hold of +7.1 ps, MISS at +12.0 ps); no
release was rebuilt with it.
