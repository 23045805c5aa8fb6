.. ===========================================================================
.. clock-tree.rst    Clock tree and routing of the 5 x 1 design
.. ===========================================================================

=======================================
Run record: clock tree and routing
=======================================

The clock stage puts a root buffer at the southwest ``clk`` pin and a tap
buffer at the centre of the band between the macro rows, joined by a trunk
with twice the width and spacing on M6 and M7. The tree builder then
balances the tree from the tap to the clock gates and free registers with a
60 ps bound on skew. The macro clock pins are taken off the net while the
tree is built and are fed afterwards through a buffer of their own, from
the branch of a register leaf.

The first attempt stopped with ``no register leaf within 40.0 um of
u_search.u_bank_0.ram/clk``. The clock pins of the north macros lie at the
core edge, about 40 um from the band, so the reach was raised to 80 um.
That build joined each macro to the leaf nearest the mean arrival among all
leaves, which put seven macros behind clock gates. The first full sign-off
found it (run record first-signoff), and a macro now picks only among the
leaves of its own clock net.

Global routing put the clock nets on M2 to M7 at first, and the estimated
insertion rose from 312 ps after the tree to 340 ps at SS. Clock nets now
route on M4 to M7, whose resistance is about half that of M2 and M3, as the
clock wire estimate assumes. That gained 3 to 5 ps, so the rise comes from
the routed wire lengths more than from the layers.

The table follows the tree of commit a1d1398 at SS through the stages, as
the flow reports it (the midpoint of early and late arrival, with
derates), and then as ``make metrics`` measures it on the final DEF with
extracted parasitics and without derates.

========================  ==========  ==========  ==========  ==========
Stage                     Mean ps     Min ps      Max ps      Skew ps
========================  ==========  ==========  ==========  ==========
Clock tree (estimate)     277.0       268.3       317.9       49.7
Global route (estimate)   296.8       287.0       334.9       47.9
Routed, extracted         269.8       261.0       304.2       43.2
``make metrics``, SS      ..          271.4       317.4       45.9
``make metrics``, TT      ..          200.7       236.7       36.1
``make metrics``, FF      ..          160.3       192.1       31.8
========================  ==========  ==========  ==========  ==========

The latest sinks were the macro clock pins, 26 to 35 ps after the register
mean, because each has a buffer of its own and up to 80 um of wire after
the branch that fed its leaf. The registers alone lay within 38 ps at SS.
The tree met the limits of 350 ps and 80 ps at every corner, but missed the
aim of 300 ps at SS by 17 ps.

The RTL changes of commits 338b660 and 97ec621 added clock gates, and on
that layout the macros came 31 to 47 ps after the mean, for 311.7 ps of
insertion and 63.1 ps of skew at SS. Commit 5c1daa5 feeds each macro buffer
from the branch one level above its leaf, which takes out about the one
buffer stage that the macro's own buffer adds. The macros then land 11 to
16 ps either side of the register mean.

========================  ==============  ==============  ==============
``make metrics``          97ec621         5c1daa5         Aim / limit
========================  ==============  ==============  ==============
Insertion at SS           311.7 ps        285.3 ps        300 / 350 ps
Skew at SS                63.1 ps         36.7 ps         60 / 80 ps
Insertion at TT           238.6 ps        218.5 ps        350 ps
Skew at TT                53.9 ps         34.0 ps         80 ps
Insertion at FF           198.1 ps        181.3 ps        350 ps
Skew at FF                48.8 ps         32.4 ps         80 ps
Worst macro at SS         +46.8 ps        -16.4 ps
Hold buffers and cells    65,747          64,399
========================  ==============  ==============  ==============

Detailed routing of each of these builds ended with 0 violations and 0
antenna violations. The repair stage on the routed database ran no round,
since extracted setup and hold were above their margins (+23.0 ps and
+8.0 ps at commit 5c1daa5).
