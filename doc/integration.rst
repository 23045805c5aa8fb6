.. ===========================================================================
.. integration.rst    Integration notes for the ISP
.. ===========================================================================

================================
Hazelton-NR integration notes
================================

1. Block
========

Hazelton-NR is delivered as one hard block, ``hazelton_nr``, with a single
clock ``clk``. The ISP carries two instances, one for each concurrent camera
stream, and both use the same views. Each instance takes the 16-bit
valid/ready stream of the front-end correction block on its west edge and
sends its result to demosaic from its east edge. The two instances share no
signal, so each can be reset alone. The ports and the stream protocol are
specified in Hazelton-NR interface, sections 2 to 6.

The outline proposed for RTL freeze is a die of 223.88 x 149.04 um with a
core of 219.56 x 144.72 um, derived in Hazelton-NR specification,
section 9.1. The LEF view gives the exact size.

2. Hand-off views
=================

The views below are handed over for each release. ``make views`` builds
them from the final database into ``build/hazelton_nr/views/``.

==========  ================================================================
View        Contents
==========  ================================================================
GDS         Layout of the block with the macros merged in
LEF         Abstract with outline, pins, supply straps and obstructions
Liberty     Timing model of the routed block at SS, TT and FF, each
            written in a session with that corner alone and with ideal
            drivers at the inputs
Netlist     Verilog netlist of the routed block, scan chains included
SPEF        Parasitics extracted from the routed block
SDC         Constraints of the modes ``func`` and ``shift``
==========  ================================================================

3. Placement and pins
=====================

The block is placed in the orientation of its LEF view, so that its input
faces the front-end correction block and its output faces demosaic. The pin
sides are listed below.

===============  =======  ==================================================
Interface        Edge     Position
===============  =======  ==================================================
Input stream     West     Centred on the edge
Output stream    East     Centred on the edge
Scan, reset      South    Along the edge
``clk``          South    West end, at the southwest corner
===============  =======  ==================================================

Signals inside the block use M1 to M7, and M8 and M9 carry its power mesh.
ISP signals must therefore route around the block.

4. Clock
========

``clk`` runs at 1.125 GHz (889 ps) in ``func`` and at 100 MHz in ``shift``.
The ISP clock controller drives it at the southwest corner pin. Inside the
block a trunk runs to the centre and a balanced tree to the clock gates. The
tree aims at 300 ps of insertion delay and 60 ps of skew at SS, against
limits of 350 ps and 80 ps. The measured insertion delay comes with the
Liberty view, and the ISP clock tree is balanced to the ``clk`` pin with
it.

The input and output budgets of the block, 355 ps and 400 ps in ``func``,
are measured from the mean clock arrival at the registers of the block. The
ISP must deliver inputs and take outputs within the rest of the period,
measured in the same way.

5. Reset and start-up
=====================

``rst_n`` is active low and may be asserted and released asynchronously,
because it is synchronized inside the block on both edges. It must stay low
for at least four rising edges of ``clk``, and ``clk`` must run during
reset. The sequence at the ports is given in Hazelton-NR interface,
section 7. A reset discards all words that the block holds, including the
words transferred at the first two edges that sample ``rst_n`` low.
``in_ready`` rises no earlier than three edges after the first edge that
samples ``rst_n`` high.

After reset the stripe width is 512, the height 1,024 and the strength 0
(Hazelton-NR interface, section 3.3). The noise and weight tables are not
reset, so configuration packets must write them before the first frame with
a strength above 0.

6. Power supply and IR drop
===========================

The supply pins are the M9 straps of the power mesh, whose positions are in
the LEF view. The ISP connects its supply to these straps on both
instances.

The static IR drop of the block is signed off at the specification's limit
of 3% per rail, measured from its M9 supply pins with each macro taken at
1.5 mW. This is the share of the block alone. The drop in the ISP grid up
to those pins adds to it, so the ISP must hold the drop in its grid to its
share of the total supply budget. The measured drop of the block comes from the
recorded sign-off run.

7. Scan
=======

The block has 16 scan chains, from ``scan_in[n]`` to ``scan_out[n]``, and
one shift enable, ``scan_en``. The scan ports are on the south edge. The
modes are listed below.

=========  ================  ================  ==============================
Mode       ``clk``           ``scan_en``       Port budgets
=========  ================  ================  ==============================
``func``   1.125 GHz         Held low          Inputs 355 ps, outputs 400 ps
``shift``  100 MHz           High              Inputs 40%, outputs 45% of
                                               the period
=========  ================  ================  ==============================

``scan_en`` also drives the SE pins of all clock gates, so all scan flops are
clocked while it is high. The ASAP7 scan flop has an inverting output only,
so the data inverts at each flop along a chain. Pattern generation must use
the routed netlist of the hand-off views. The 14,214 scan flops form 16
chains of 888 or 889 flops, stitched by location.

8. Power figures
================

The block hands over three standard-cell power figures, each with its
activity source, as listed below. They are measured by ``make power`` on
the routed netlist of commit 5c1daa5 with parasitics extracted at the
typical corner (TT, 0.7 V, 25 C), from zero-delay simulations of the
netlist over each run's window. Glitch power is left out. The macros are
listed apart (31.6 mW for the ten at their Liberty figures) and are not
part of the ratios.

==========  ====================================  ==============  ===========
Figure      Activity source                       Target          Value
==========  ====================================  ==============  ===========
Full load   Workload run, whole four-row periods  Reference       31.56 mW
            from raw row 14 to the last input
            row, ``in_valid`` high every cycle
Idle        Idle run, clock running, no valid     At most 15% of  2.56 mW,
            input, 3,000 cycles                   full load       8.1%
Half load   Half run, ``in_valid`` every other    At most 60% of  22.80 mW,
            cycle, rows 14 to 21                  full load       72.2%
==========  ====================================  ==============  ===========

The half-load target cannot be met at 1.25 cycles per pixel, because the
engine is busy in 62.5% of the cycles at half load (Hazelton-NR
specification, section 12.2). With the measured idle ratio the bound is
65.5%, and the measured ratio lies 6.7 points above it. The ratio with
``in_valid`` on 2 of every 5 cycles (quarter run) is 62.8%, against a floor
of 54.1%. Both show that a pixel costs more energy at the lower rates than
at full load.

9. Open items
=============

The sign-off command passes on the routed design of commit 5c1daa5. The
items below remain open, and each target miss stands in
``signoff/pending`` with its figure.

=============================  ==============================================
Item                           Status
=============================  ==============================================
Half-load power                72.2% against 60%, bound 65.5% (Hazelton-NR
                               specification, section 12.2)
Timing and power at macros     Estimates, based on the typical-only
                               fakeram_256x64 model with a 10% derate
IR drop                        Measured with every M9 supply pin of the
                               block as an ideal source; the ISP grid up to
                               those pins adds to it
Outline                        Proposed for RTL freeze, not yet fixed in
                               the limits
=============================  ==============================================
