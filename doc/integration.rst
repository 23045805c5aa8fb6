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

The outline is about 192 x 128 um at the planned 50,000 cells. It is fixed
from the trial netlist at RTL freeze, as Hazelton-NR specification,
section 9.1, derives, and the LEF view gives the exact size.

2. Hand-off views
=================

The views below are handed over for each release. ``make handoff`` builds
them from the routed database into ``build/hazelton_nr/handoff/``.

==========  ================================================================
View        Contents
==========  ================================================================
GDS         Layout of the block with the macros merged in
LEF         Abstract with outline, pins, supply straps and obstructions
Liberty     Timing model of the routed block at the SS and FF corners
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
the routed netlist of the hand-off views. The chain lengths come from the
recorded scan insertion run.

8. Power figures
================

The block hands over three standard-cell power figures, each with its
activity source, as listed below. The figures are measured by the power
script on the routed netlist with extracted parasitics at the typical
corner. They have not been measured yet and will be entered from the
recorded power run. The macros are taken at 1.5 mW each on top of the
standard-cell power.

==========  ====================================  ==============  ==========
Figure      Activity source                       Target          Value
==========  ====================================  ==============  ==========
Full load   Workload run, whole four-row periods  Reference       To be
            from raw row 14 to the last input                     measured
            row, ``in_valid`` high every cycle
Idle        Idle run, clock running, no valid     At most 15% of  To be
            input                                 full load       measured
Half load   Half run, ``in_valid`` every other    At most 60% of  To be
            cycle                                 full load       measured
==========  ====================================  ==============  ==========

The half-load target cannot be met at 1.25 cycles per pixel, because the
engine is busy in 62.5% of the cycles at half load (Hazelton-NR
specification, section 12.2). The half-load figure is reported against 60%
together with that bound. The power script also reports the ratio with
``in_valid`` on 2 of every 5 cycles (quarter run) as a check of the clock
gating.

9. Open items
=============

The block has not been signed off yet. This section is updated with each
sign-off run, and until then each miss stands in ``signoff/pending`` with
its figure. The items below are known to remain open.

=============================  ==============================================
Item                           Status
=============================  ==============================================
Half-load power                Cannot meet 60%, bound in Hazelton-NR
                               specification, section 12.2
Timing and power at macros     Estimates, based on the typical-only
                               fakeram_256x64 model with a 10% derate
Size and scan chains           Outline, cell count and chain lengths come
                               from the recorded synthesis and scan
                               insertion runs
Measured figures               Power figures, IR drop, insertion delay and
                               skew come from the recorded sign-off and
                               power runs
=============================  ==============================================
