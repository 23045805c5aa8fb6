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
