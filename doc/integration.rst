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
signal, so each can be clocked, reset and tested alone. The ports and the
stream protocol are specified in Hazelton-NR interface, sections 2 to 6.

Every measured figure of releases 1.0 to 2.0 in these notes stands in the
two tables of section 11, each with the commit and the run that it comes
from, and the other sections refer to those rows by name. The figures of
release 3.0 stand in section 15, each with its source. Section 17 gives
the overlap of the stripes of a wide frame, section 18 the targets and
measured figures of releases 1.0 to 3.0, and section 19 what changed at
release 5.0.

2. Hand-off views
=================

The views below are handed over for each release. For release 3.0
``make views`` builds them from the final database into
``build/hazelton_nr_c/views/``, and ``make release-views`` copies the
abstract and the three timing models into ``views/c/``, where they are
committed. Release 2.0's views stay in ``views/b/`` as they were released,
and ``make releases`` rebuilds them from commit 3fe96ba. Sign-off holds the committed copies to
the rebuilt ones, and two rebuilds give the same bytes.

==========  =========  ======================================================
View        Committed  Contents
==========  =========  ======================================================
LEF         yes        Abstract with outline, signal pins, M9 supply pins
                       and obstructions on M1 to M9
Liberty     yes        Timing model of the routed block at SS, TT and FF
Netlist     no         Verilog netlist of the routed block, scan chains
                       included
SPEF        no         Parasitics extracted from the routed block
SDC         no         Constraints of the modes ``func`` and ``shift``, as
                       the block was closed with them
GDS         no         Layout of the block, standard cells merged in
==========  =========  ======================================================

Each timing model is written in a session that holds its corner alone, from
constraints without a driving cell at the ports, so that no arc carries the
delay of a driver that the ISP does not have. Setup and hold hold the
block's 5% derates. Clock-to-output and insertion delays are nominal,
because the ISP's own derate scales them again when it times the model.
``make view-check`` compares each model with the routed netlist and its
parasitics at the same corner (table 11.2).

The views of releases 1.0 to 1.3 stay committed as they were released, in
``views/``, ``views/eco1/``, ``views/spares/`` and ``views/eco2/``.
``make releases`` rebuilds those releases from commit 2a97655, where each
release's own sign-off configuration holds its views to the rebuilt ones.

3. Placement
============

3.1 Outline and orientation
---------------------------

The block is a rectangle of 223.884 x 149.04 um, with a core of 219.56 x
144.72 um and a margin of 2.16 um on every side. Its origin is the
southwest corner of the outline. The orientations below keep the input on
the west edge and the output on the east edge, as the data flow of the ISP
needs.

=============  ============  ===============================================
Orientation    Streams       Effect on the other pins
=============  ============  ===============================================
R0 (N)         Kept          None
MX (FS)        Kept          Scan and reset pins move to the north edge,
                             and ``clk`` to the northwest corner
MY (FN)        Swapped       Input on the east edge and output on the west
                             edge, supply straps off the grid by 0.436 um
R180 (S)       Swapped       As MY, and the south pins move north
=============  ============  ===============================================

Both instances can therefore stand in R0, or one in R0 and one in MX. The
M9 supply straps run north to south over nearly the whole height, so MX
leaves their x positions unchanged and one ISP grid serves both copies.
A mirrored copy is a separate placement of the same views, and its clock
pin, at the northwest corner, must be reached by its own branch of the ISP
tree.

3.2 Keep-out and layers
-----------------------

The abstract obstructs M1 to M9 over the whole outline. The block routes its
signals on M2 to M7 and its supply mesh on M8 and M9, so the ISP may route
no signal and no strap of its own across the block. ISP wires end at the
block's pins, and the ISP supply joins the M9 supply pins only (section 4).

The ISP keeps a placement halo of 2.16 um around the outline, the block's
own core margin, so that no ISP cell sits against the pins on M4 and M5 at
the edge. Where the two instances stand side by side, the channel between
them is at least 15 um wide or is covered by a placement blockage, as for
the macros inside the block.

3.3 Pins
--------

The signal pins lie on the outline, as listed below. The input and output
pins sit at a pitch of 0.864 um and the south pins at 0.48 um.

===============  ======  =======  =====  =====================================
Interface        Pins    Edge     Layer  Position
===============  ======  =======  =====  =====================================
Input stream     21      West     M4     Centred, ``in_*``
Output stream    21      East     M4     Centred, ``out_*``
Scan             33      South    M5     ``scan_en``, ``scan_in``,
                                         ``scan_out``
Reset            1       South    M5     ``rst_n``
Clock            1       South    M5     x = 6.48 um, at the southwest
                                         corner
===============  ======  =======  =====  =====================================

4. Power supply
===============

4.1 Supply pins
---------------

The supply pins are the M9 straps of the block's mesh, with VDD and VSS
alternating. The table gives them from the LEF view, in coordinates of the
outline in R0.

======  =======  ===========  =========  ==========  ======================
Net     Straps   First strap  Pitch      Width       Extent in y
                 (left edge)
======  =======  ===========  =========  ==========  ======================
VDD     20       8.76 um      10.8 um    1.6 um      2.151 to 146.889 um
VSS     20       14.16 um     10.8 um    1.6 um      2.151 to 146.889 um
======  =======  ===========  =========  ==========  ======================

The ISP grid must land on these straps on both instances. An instance is
therefore placed so that its x origin plus 8.76 um falls on an ISP VDD
strap of the same 10.8 um period, and a copy in MY or R180 needs its own
offset (section 3.1).

4.2 IR drop
-----------

The specification limits the static IR drop to 3% of the supply per rail,
with each macro taken at 1.5 mW. The block's own drop (table 11.1, row IR
drop) is measured with every M9 supply pin as an ideal source. The drops
of the levels add, so the ISP grid, from its bumps to the block's M9 pins,
must hold its own drop to the rest of the 3% (table 11.1, row IR drop left
to the ISP) under both instances at once.

5. Clock
========

``clk`` runs at 1.125 GHz (889 ps) in ``func`` and at 100 MHz in ``shift``.
The ISP clock controller drives it at the southwest corner pin, which moves
to the northwest corner in an MX copy. Inside the block a trunk runs to the
centre and a balanced tree to the clock gates, the registers and the macro
clock pins. Insertion delay and skew at each corner are given in table
11.1.

The port budgets of the block count from the mean clock arrival at its
registers (section 6). The ISP tree must therefore be balanced so that the
ISP registers that exchange data with an instance see the clock at the
instance's mean register arrival (table 11.1, row mean insertion, measured
from the ``clk`` pin with the constraints' BUFx4 driver). To the ISP tree,
the ``clk`` pin of an instance is therefore a sink that must see the clock
earlier than the ISP's own registers by that mean insertion. The
Liberty models carry the insertion as the clock pin's minimum and maximum
clock tree paths, and their port arcs already count it, so timing with the
models needs no latency of its own at the pin.

6. Timing at the ports
======================

Every input is registered at its edge, ``in_ready`` and ``out_valid`` come
from registers through one AND gate with the two synchronized resets, and
the output word comes straight from registers, so no path runs
combinationally through the block. The budgets below are those of the
block's constraints, counted from the mean clock arrival at its registers.

=========  ==================  ==========================  ==========================
Mode       ``clk`` period      Inputs (setup / hold)       Outputs (setup / hold)
=========  ==================  ==========================  ==========================
``func``   889 ps              355 ps max, 0 ps min        400 ps max, 0 ps min
``shift``  10 ns               40% max, 0 min              45% max, 0 min
=========  ==================  ==========================  ==========================

An input may therefore arrive up to 355 ps after the mean clock edge at the
block's registers, and must not change before that edge. An output is valid
from the block no later than 400 ps before the next edge and holds until
the edge itself. The ISP closes the rest of each path.

The ISP times setup with the SS model and hold with the FF model, in both
modes, and the TT model serves typical analysis. Table 11.2 gives the arcs
of each model at ideal transitions. A flat timing of the ISP, with the
block's netlist and SPEF, must see the same setup and hold at the ports
within the 2 ps of the view check, with the one exception listed in
section 10. The block's own worst hold slack (table 11.1, row hold slack)
is the margin that a flat run can lose inside the block, through the ISP's
clock and port wires, before a path inside it fails.

7. Reset
========

``rst_n`` is active low and may be asserted and released asynchronously,
because it is synchronized inside the block on both edges. It must stay low
for at least four rising edges of ``clk``, and ``clk`` must run during
reset. The sequence at the ports is given in Hazelton-NR interface,
section 7, and the table below sums it up.

===========================================  =================================
Edge of ``clk``                              Ports
===========================================  =================================
k, the first to sample ``rst_n`` low         Unchanged
k + 1                                        Synchronized reset asserted,
                                             ``in_ready`` and ``out_valid`` low
k + 2                                        Port registers and core reset
                                             flop capture the reset
k + 3                                        All other state reset
First edge to sample ``rst_n`` high          ``in_ready`` and ``out_valid``
                                             still low
Three edges later                            ``in_ready`` may rise
===========================================  =================================

Words transferred before edge k + 2 are discarded. While ``out_valid`` is
low, ``out_data``, ``out_sof``, ``out_eol`` and ``out_pkt`` are not
specified. After reset the stripe width is 512, the height 1,024 and the
strength 0 (Hazelton-NR interface, section 3.3). The noise and weight
tables are not reset, so configuration packets must write them before the
first frame with a strength above 0. The two instances can be reset alone.

8. Scan
=======

The block has 16 scan chains, from ``scan_in[n]`` to ``scan_out[n]``, and
one shift enable, ``scan_en``, all on the south edge. The chain lengths of
the routed netlist are given in table 11.1. In ``shift`` the ISP drives
``scan_en`` high and clocks ``clk`` at 100 MHz (10 ns). ``scan_en`` also
drives the SE pins of all clock gates, so every scan flop is clocked while
it is high. In ``func`` it must be held low. The function is not defined
in ``shift``, and the RTL's assertions rest while ``scan_en`` is high, so
an RTL simulation of the ISP may enter ``shift``. After shift a reset of
the minimum length (section 7) returns the block to function, and the
tables must be written again.

The ISP connects the chains to its own scan ports or to its test
compression, for example as 32 chains of the two instances side by side.
A load or unload takes as many shift cycles as the longest chain, about
8.9 us at 10 ns. The ASAP7 scan flop has an inverting output only, so data
inverts at each flop along a chain. Pattern generation must use the routed
netlist of the hand-off views, which gives the order and polarity of each
chain. ``scan_out`` carries the last flop of each chain in every mode, and
its value in ``func`` is not specified.

9. Power figures
================

The three standard-cell power figures and the 2-of-5 check are given in
table 11.1, each with its activity source. They are measured by
``make power`` on the routed netlist with parasitics extracted from the
final DEF, at the typical corner (TT, 0.7 V, 25 C), from zero-delay
simulations of the netlist. Each figure counts internal, switching and
leakage power of the standard cells over the window of its bench run, with
the clock tree included. Glitch power is left out. The macros are listed
apart and are not part of the ratios. Each instance draws these figures, so
the ISP carries twice each of them.

The bench runs that give the activity are listed below.

==========  ==========  ======================================================
Figure      Run         Traffic
==========  ==========  ======================================================
Full load   workload    512-column frames with ``in_valid`` high every cycle
                        and ``out_ready`` high, over whole four-row periods
                        from raw row 14 to the last input row
Idle        idle        Configured block, clock running, no valid input
Half load   half        ``in_valid`` high every other cycle
2 of 5      quarter     ``in_valid`` high on 2 of every 5 cycles
==========  ==========  ======================================================

The half-load target of 60% cannot be met at 1.25 cycles per pixel,
because the engine is busy in about 63% of the cycles at half load
(Hazelton-NR specification, section 12.2). With the edge pushes of the
5 x 1 window and the measured idle ratio the bound is 63.4% + 0.366 x
idle, 66.3%. The measured ratio lies 2.4 points above that bound, because
the control unit's frame gate stays open in every cycle of a frame and the
enable and valid registers on the free clock toggle at half load and stay
constant at full load.

10. Known limits and open items
===============================

The items below stand as limits of the hand-off, and each target miss
stands in ``signoff/pending`` with its figure.

=============================  ==============================================
Item                           Status
=============================  ==============================================
Half-load power                Missed against 60% (section 9)
Timing and power at macros     Estimates, based on the typical-only
                               fakeram_256x64 model with a 10% derate
Macro power                    The IR drop takes each macro at 1.5 mW, as
                               the specification says. The power run gives
                               about twice that at the macro's Liberty
                               figures, and the drop at that power was not
                               computed.
IR drop                        Measured with every M9 supply pin of the
                               block as an ideal source; the ISP grid up to
                               those pins adds to it
Timing models                  The model writer leaves a full adder's
                               CON-to-SN arc out where it lies on a port
                               path. The models of commit c28622a agree
                               with the block within 1 ps, but a later
                               layout can show a difference again.
Placement in the ISP           The orientations, halo, channel, strap
                               offsets and clock balance above were not
                               tried at an ISP level
Outline                        Fixed at RTL freeze and held by the
                               sign-off limits
=============================  ==============================================

11. Figures
===========

11.1 Routed block
-----------------

The figures of the routed block are listed below. Power is per instance,
clock figures are nominal with the constraints' driving cell at ``clk``,
and the runs are recorded in ``runs/``.

==============================  ==================================  =========================
Figure                          Value                               Source
==============================  ==================================  =========================
Max insertion, SS / TT / FF     310.1 / 229.9 / 187.5 ps            c28622a, ``make metrics``
Mean insertion, SS / TT / FF    283.0 / 212.6 / 173.4 ps            c28622a, ``make metrics``
Skew, SS / TT / FF              47.1 / 31.4 / 25.9 ps               c28622a, ``make metrics``
Setup slack, SS                 +23.3 ps (``func``)                 c28622a, sign-off so-final
Hold slack, FF                  +3.1 ps                             c28622a, sign-off so-final
IR drop, worst rail             0.53% (3.7 mV at 0.7 V)             c28622a, sign-off so-final
IR drop left to the ISP         2.47% of the supply                 3% less the row above
Scan chains                     16: 7 of 892 and 9 of 893 flops     c28622a, ``make scan-shift``
Full load                       28.841 mW, workload run, window     c28622a, ``make power``
                                8,039 to 17,282 ns
Idle                            2.289 mW, 7.9% of full load, idle   c28622a, ``make power``
                                run, window 897 to 3,568 ns
Half load                       19.823 mW, 68.7% (bound 66.3%),     c28622a, ``make power``
                                half run, window 13,200 to
                                20,538 ns
2 of 5 (check)                  16.567 mW, 57.4% (floor 54.6%),     c28622a, ``make power``
                                quarter run, window 16,451 to
                                25,592 ns
Macros, all ten                 31.6 mW at their Liberty figures,   c28622a, ``make power``
                                workload run (estimate)
==============================  ==================================  =========================

11.2 Timing models
------------------

The arcs of the three models at ideal transitions and with no load beyond
each output's own wire are listed below, as ``make view-check`` prints
them. Each entry is the worst pin of its group: the highest setup, hold and
late clock-to-output, and the lowest early clock-to-output. Setup and hold
count from the rising clock edge at the ``clk`` pin, and rising and falling
data are given as rise / fall. The clock tree paths are the earliest and
latest arrival of the rising edge at a register or macro clock pin.

=========================  =================  =================  =================
Arc (ps), source c28622a   SS                 TT                 FF
=========================  =================  =================  =================
Input stream setup         131.8 / 126.3      65.1 / 60.4        30.2 / 26.1
Input stream hold          165.6 / 182.0      131.8 / 142.7      114.8 / 122.8
``out_ready`` setup        144.3 / 138.4      97.8 / 93.7        73.4 / 70.6
``out_ready`` hold         183.2 / 169.1      138.1 / 126.3      111.4 / 105.5
``rst_n`` setup            -92.6 / -105.9     -82.3 / -89.5      -74.8 / -80.9
``rst_n`` hold             167.1 / 184.5      133.6 / 146.2      115.0 / 121.6
``scan_in`` setup          -54.6 / -63.4      -55.8 / -61.1      -58.0 / -58.4
``scan_in`` hold           182.7 / 194.6      142.2 / 155.6      125.4 / 135.8
``in_ready`` late          558.7 / 565.6      406.9 / 410.0      320.0 / 320.2
``in_ready`` early         471.8 / 467.9      336.4 / 335.4      259.6 / 259.7
Output stream late         568.5 / 563.1      404.3 / 403.5      310.6 / 311.8
Output stream early        467.9 / 460.2      335.2 / 335.6      260.9 / 263.0
``scan_out`` late          580.6 / 604.0      413.1 / 421.3      316.0 / 318.6
``scan_out`` early         384.6 / 389.6      276.4 / 278.0      214.1 / 214.4
Clock tree, min / max      233.8 / 294.2      176.4 / 217.1      143.7 / 176.0
=========================  =================  =================  =================

``scan_en`` has no arc in the models, because ``func`` holds it low.

11.3 Timing models of release 1.1
---------------------------------

The arcs of the release 1.1 models are listed below in the form of table
11.2, as ``make eco1-view-check`` prints them for the ECO's layout of
commit a3a4e46.

=========================  =================  =================  =================
Arc (ps), release 1.1      SS                 TT                 FF
=========================  =================  =================  =================
Input stream setup         130.5 / 125.0      64.1 / 59.4        29.5 / 25.4
Input stream hold          167.1 / 183.5      132.8 / 143.8      115.5 / 123.5
``out_ready`` setup        143.2 / 137.2      97.0 / 93.0        72.9 / 70.1
``out_ready`` hold         185.1 / 170.3      139.1 / 127.3      112.2 / 106.3
``rst_n`` setup            -94.3 / -107.6     -83.5 / -90.6      -75.5 / -81.6
``rst_n`` hold             168.8 / 186.2      134.8 / 147.4      115.9 / 122.4
``scan_in`` setup          -57.0 / -65.8      -57.9 / -63.2      -59.8 / -60.2
``scan_in`` hold           184.8 / 196.1      143.6 / 156.6      126.1 / 136.6
``in_ready`` late          555.7 / 563.2      405.4 / 408.5      318.9 / 319.0
``in_ready`` early         473.2 / 469.4      337.5 / 336.4      260.4 / 260.4
Output stream late         570.8 / 565.4      405.8 / 405.0      311.7 / 312.8
Output stream early        470.1 / 462.2      336.6 / 337.0      261.9 / 264.3
``scan_out`` late          583.4 / 606.8      415.7 / 423.9      318.1 / 320.8
``scan_out`` early         386.6 / 391.6      277.7 / 279.3      215.0 / 215.4
Clock tree, min / max      235.2 / 296.2      178.6 / 219.6      144.9 / 176.8
=========================  =================  =================  =================

12. Release 1.1
===============

Release 1.1 adds configuration field 0x04, ``CORING``, whose threshold *t*
(bits 3:0 of its one payload word, reset 0) replaces every coarse
correction from -*t* to *t* by 0 (Hazelton-NR interface, sections 3.3 and
4.3). With *t* at 0, or with no CORING packet, the output equals that of
release 1.0 for every input stream. Release 1.0 consumes field 0x04 and
ignores it. Nothing else of the function changes.

The block was changed as an ECO on release 1.0's routed database, so its
outline, pins, pin order, placement of every cell that it kept and clock
tree are those of release 1.0, as sign-off's frozen check confirms. The
differences that the integrators see are listed below.

=====================  ========================================================
Item                   Release 1.1 against release 1.0
=====================  ========================================================
LEF                    Identical, byte for byte
Ports and pins         Unchanged
Timing models          New models (``views/eco1/``). The arcs of table 11.3
                       lie within 3.0 ps of those of table 11.2 at every
                       corner. Checked against the release 1.1 block, the
                       release 1.0 models miss by up to 7.6 ps on single
                       pins at SS (early clock-to-output of the output
                       stream), so release 1.1 must be timed with its own
                       models.
Clock insertion, SS    312.2 ps max, 47.5 ps skew (310.1 and 47.1 before)
Scan chains            Five more flops: 5 chains of 892, 9 of 893, one of
                       894 and one of 895
Power                  Ratios unchanged: idle 7.9%, half load 68.7%
=====================  ========================================================

13. Releases 1.2 and 1.3
========================

Release 1.2 adds 1,330 spare cells in 57 groups to release 1.1's routed
database (Hazelton-NR specification, section 15), with the function of
release 1.1. Release 1.3 takes the coring threshold *t* from bits 4:0 of
the ``CORING`` payload, 0 to 31 (Hazelton-NR interface, section 3.3), and
is a metal-only change on release 1.2: every cell of release 1.2 stays
where it is, and the change uses 20 spare gates, one spare buffer and one
spare flop. A stream gives the same output from releases 1.1 and 1.3
unless a ``CORING`` payload sets bit 4 and a frame that uses it has a
coarse correction *D* with (*t* mod 16) < \|D\| <= *t*. Both releases were
changed on the routed database of the one before, and sign-off's frozen
check confirms that outline, pins, pin order and clock tree are kept, and
for release 1.3 the base layers as well. The differences that the
integrators see are listed below.

=====================  ==================================  ==================================
Item                   Release 1.2 against release 1.1     Release 1.3 against release 1.2
=====================  ==================================  ==================================
LEF                    Same pins and shapes; the supply    Identical, byte for byte
                       pins are written first
Ports and pins         Unchanged                           Unchanged
Timing models          New models (``views/spares/``).     New models (``views/eco2/``).
                       Release 1.1's models meet the       Release 1.2's models meet the
                       release 1.2 block within 4.7 ps     release 1.3 block within 2.3 ps
                       at SS, 2.9 at TT and 2.2 at FF      at SS, 1.7 at TT and 1.2 at FF
Clock insertion, SS    312.2 ps max, 47.6 ps skew          314.5 ps max, 49.8 ps skew
Scan chains            Unchanged; 114 spare flops are      One flop more (``coring_q[4]``,
                       outside the chains                  behind ``coring_q[3]``): 5 chains
                                                           of 892, 9 of 893, one of 894 and
                                                           one of 896
Power                  Full load 28.888 mW (+0.017 mW,     Full load 28.904 mW (+0.016
                       the spares' leakage); ratios        mW); ratios unchanged
                       unchanged
Base layers            1,330 cells added in the gaps,      Unchanged; metal and vias only
                       fill around them renewed
=====================  ==================================  ==================================

Each release must be timed with its own models. The spare cells are
marked don't-touch in the block's database, so that no later repair step
of the block buffers or resizes them.

14. Release 2.0 (revision B)
============================

Release 2.0 is revision B of the block: a new base-layer layout with
release 1.3's function, outline, pins, macros and limits, built by the
flow from its own source. It recovers standard-cell power with branch
gates above the unit gates, hold repair with delay cells, sizing that
prices power, and lanes that take the window from the index stage
(run record revision-b). Its views are committed in ``views/b/``, and
``make views`` builds them into ``build/hazelton_nr_b/views/``. The
differences that the integrators see are listed below.

=====================  ======================================================
Item                   Release 2.0 against release 1.3
=====================  ======================================================
Outline, pins          Unchanged. ``make lef-check`` finds every pin of the
                       abstract, with its direction, use, layer and
                       rectangles, equal to release 1.3's (79 pins, 118
                       shapes); the supply pins are written last, as in
                       releases 1.0 and 1.1
Supply pins            The same 20 VDD and 20 VSS straps on M9
Timing models          New models (``views/b/``), which must be used for
                       this release. Each agrees with the block's own port
                       timing within 0.94 ps at SS, 0.49 ps at TT and 0.50 ps
                       at FF (``make view-check``)
Clock insertion, SS    339.9 ps at the latest sink, a search macro's clock
                       pin, and 46.3 ps of skew (314.5 and 49.8 ps in
                       release 1.3)
Scan chains            16 chains, 7 of 870 and 9 of 871 flops (13,929 in
                       all, against 14,287 in release 1.3); the 114 spare
                       flops stay outside them
Spare cells            The same 57 groups and 1,330 cells, now placed and
                       fixed before global placement (Hazelton-NR
                       specification, section 15); groups 49 and 50 moved
                       to the coring registers and the settings gate
Power                  Full load 27.615 mW (28.904 mW in release 1.3);
                       idle 2.1%, half load 69.5% and 2 of 5 58.3% of full
                       load; macros at idle 1.289 mW (31.5 mW in release
                       1.3), because their clocks stop with their row
                       store's branch gate
Latency                One cycle shorter from input to output, which the
                       interface leaves open (Hazelton-NR interface,
                       section 6)
=====================  ======================================================

The power figures come from ``make power`` on the routed netlist, with the
activity sources of section 9 (the workload, idle, half and quarter runs
of the testbench), at TT. The macro figures rest on the typical-only macro
view and are estimates.

The review of release 1.3 noted that the abstracts of releases 1.0 and 1.1
had no VDD or VSS pins. They have them: ``views/hazelton_nr.lef`` and
``views/eco1/hazelton_nr.lef`` hold ``PIN VDD`` and ``PIN VSS`` with the
same 20 + 20 M9 straps as releases 1.2 and 1.3, and ``make lef-check``
finds all their pins equal to release 1.3's. They differ only in the
order of the pins in the file. The views script writes the pins in the
order in which the database holds them. The flow of releases 1.0, 1.1 and
2.0 creates the supply pins with the power grid, after the signal pins.
The spare stage of release 1.2, which release 1.3 inherits, reads its
database back from a DEF, whose pin section lists the supply pins first.
An integration flow that reads the abstract by pin name sees no
difference.

15. Release 3.0 (revision C)
============================

Release 3.0 is revision C of the block, the 1.25 GHz speed grade: new base
layers with release 2.0's function, outline, pins and macros, closed at
800 ps at SS with hold at FF. The same routed layout is signed off at the
1.125 GHz limits as well, so one netlist serves both grades. Its views are
committed in ``views/c/``, and ``make views`` builds them, with the GDS,
netlist, parasitics and the constraints of both grades, into
``build/hazelton_nr_c/views/``. The drop-in claim covers footprint, pins
and function only: the timing models are new.

The differences that the integrators see are listed below.

=====================  ======================================================
Item                   Release 3.0 against release 2.0
=====================  ======================================================
Grades                 ``clk`` at 800 ps with input and output budgets of
                       320 and 360 ps (``hazelton_nr_c_func.sdc``), or at
                       889 ps with 355 and 400 ps (``hazelton_nr_func.sdc``);
                       shift mode at 10 ns for both
Outline, pins          Unchanged. ``make lef-check`` finds every pin of the
                       abstract equal to release 2.0's (79 pins, 118 shapes)
Timing models          New models (``views/c/``), written with the 1.25 GHz
                       constraints, which must be used for this release at
                       either grade. Each agrees with the block's own port
                       timing within 0.95 ps at SS, 0.36 ps at TT and 0.53 ps
                       at FF (``make view-check``)
Clock latency          Mean insertion over the block's registers 277.7 ps
                       at SS, 211.5 ps at TT and 175.1 ps at FF (303.8,
                       226.6 and 183.8 ps in release 2.0); latest sink
                       288.7 ps and skew 21.1 ps at SS (339.9 and 46.3 ps),
                       all from ``make metrics``. Sign-off's own clock
                       latency figure, 265.5 ps at SS, is a mean over
                       another set of sinks and reads 9 to 12 ps lower.
                       The timing models carry the latency in their arcs,
                       so the ISP needs neither figure to time the block
Macro clocks           Each macro's clock pin is driven by a clock gate of
                       its wrapper, open in the cycles of an access and in
                       reset, and passes every edge while ``scan_en`` is high
Latency                The lanes' added stage leaves the workload's figures
                       as in release 2.0: 1,268 cycles per 1,000 pixels and
                       a flush of 8,919 cycles. Output latency is not
                       specified (Hazelton-NR interface, section 6)
Output buffer          9 words instead of 32. ``out_ready`` low stops the
                       input after fewer words; no word is lost
=====================  ======================================================

The port arcs of the SS models (``scripts/lib_arcs.py views/b/hazelton_nr_SS.lib
views/c/hazelton_nr_SS.lib``) changed as the table gives, in ps, each arc
read at its table's first entry. The ranges are over the pins of a group.

===============  =====================  ===================  ==================
Port group       Arc                    Release 2.0          Change
===============  =====================  ===================  ==================
Stream inputs    Setup, rise            -58.5 to 120.0       -76.7 to +77.5
Stream inputs    Hold, rise             129.6 to 180.6       -92.6 to +0.3
``in_ready``     Clock to output, rise  565.0                -48.9
Stream outputs   Clock to output, rise  439.4 to 581.4       -44.9 to +3.3
``out_ready``    Setup, rise            142.1                -46.8
``out_ready``    Hold, rise             199.2                -9.6
``rst_n``        Setup, rise            -60.7                +19.1
``scan_in``      Setup, rise            -77.1 to -2.7        -41.3 to +117.2
``scan_in``      Hold, rise             90.5 to 158.1        -112.7 to +33.5
``scan_out``     Clock to output, rise  425.4 to 542.5       -58.2 to +30.8
===============  =====================  ===================  ==================

At TT and FF the changes have the same signs and are smaller (at FF the
stream outputs' clock to output changes by -20.0 to +2.3 ps and the stream
inputs' hold by -31.9 to +0.9 ps). A top that was balanced to release 2.0's
models must be timed again with these.

The power figures at each grade come from two sources, both at TT. ``make
power`` runs the workload, idle, half and quarter runs of the testbench at
0.800 ns on the routed netlist: full load 31.555 mW, idle 2.1%, half load
69.3% and 2 of 5 58.1% of full load, with the macros at 6.542 mW at full
load. Sign-off takes the activity of the workload run at each grade's
period: 31.208 mW of standard cells at 1.25 GHz and 28.058 mW at
1.125 GHz, with the macros at 1.67 and 1.5 mW each for the IR drop. The
full-load figure misses the grade's 30.7 mW (``signoff/pending``). The
macro figures rest on the typical-only macro view and are estimates.

16. Release 4.0 (revision D)
============================

Release 4.0 is revision D of the block, an area-recovery derivative of
release 3.0: the same function, ports, macros and 1.25 GHz grade in an
outline of 201.852 x 143.64 um (28,994 um2) instead of 223.884 x 149.04 um
(33,368 um2), with more clock gates. It is not a drop-in for release 3.0's
footprint: the ISP's floorplan must take the new size and pin positions.
Its views are committed in ``views/d/``, and ``make views`` builds them,
with the GDS, netlist, parasitics and the constraints of both grades, into
``build/hazelton_nr_d/views/``.

The differences that the integrators see are listed below.

=====================  ======================================================
Item                   Release 4.0 against release 3.0
=====================  ======================================================
Outline                201.852 x 143.64 um against 223.884 x 149.04 um. Two
                       instances take 57,988 um2 against 66,736 um2, 8,748
                       um2 less
Pins                   The same names, directions, layers, shapes and edges,
                       in the same order. The stream pins stay centred on
                       the west and east edges and the scan and reset pins on
                       the south edge, so each pin keeps its offset from the
                       centre of its edge, and ``clk`` its offset from the
                       southwest corner (6.48 um). In absolute terms the
                       west and east pins move down by 2.69 um, and the
                       south pins left by 11.04 um (``make lef-check``)
Supply pins            The M9 straps of the grid, at the same width and
                       pitch, over the new die
Grades and limits      As release 3.0 (``hazelton_nr_c_func.sdc`` at 800 ps,
                       ``hazelton_nr_func.sdc`` at 889 ps, shift at 10 ns)
Clock latency          Mean insertion over the block's registers 274.2 ps
                       at SS, 207.9 ps at TT and 171.7 ps at FF (277.7,
                       211.5 and 175.1 ps in release 3.0); latest sink
                       284.3 ps and skew 27.8 ps at SS (288.7 and 21.1 ps),
                       all from ``make metrics``
Function               Unchanged; the locked testbench is bit-exact
=====================  ======================================================

The port arcs of the SS models (``scripts/lib_arcs.py views/c/hazelton_nr_SS.lib
views/d/hazelton_nr_SS.lib``) changed as the table gives, in ps, each arc
read at its table's first entry. The ranges are over the pins of a group.

===============  =====================  ===================  ==================
Port group       Arc                    Release 3.0          Change
===============  =====================  ===================  ==================
Stream inputs    Setup, rise            -36.0 to 61.6        -70.3 to +42.1
Stream inputs    Hold, rise             81.3 to 147.3        -13.6 to +55.8
``in_ready``     Clock to output, rise  516.1                +12.0
Stream outputs   Clock to output, rise  430.0 to 544.7       -80.4 to +19.1
``out_ready``    Setup, rise            95.2                 +9.9
``out_ready``    Hold, rise             189.6                -21.7
``rst_n``        Setup, rise            -41.6                +22.9
``scan_in``      Setup, rise            -44.5 to 49.1        -49.4 to +45.1
``scan_in``      Hold, rise             41.6 to 126.7        -38.9 to +46.3
``scan_out``     Clock to output, rise  397.2 to 510.2       -79.7 to +17.4
===============  =====================  ===================  ==================

At FF the changes have the same signs and are smaller (the stream outputs'
clock to output changes by -57.1 to +7.7 ps and the stream inputs' hold by
-22.7 to +11.7 ps). A top that was timed with release 3.0's models must be
timed again with these.

The power figures at each grade come from two sources, both at TT. ``make
power`` runs the workload, idle, half and quarter runs of the testbench at
0.800 ns on the routed netlist: full load 30.099 mW, idle 1.8%, half
load 69.1% and 2 of 5 58.0% of full load, with the macros at 6.540 mW
at full load. Sign-off takes the activity of the workload run at each
grade's period: 29.753 mW of standard cells at 1.25 GHz and 26.750 mW
at 1.125 GHz, with the macros at 1.67 and 1.5 mW each for the IR drop. The
macro figures rest on the typical-only macro view and are estimates.

17. Stripes of a wide frame
===========================

A frame wider than the largest stripe is sent to the block as stripes, each
a frame of its own with its own ``WIDTH`` (Hazelton-NR interface, section
3.3). An output sample depends on the input up to 18 raw columns to either
side (Hazelton-NR specification, section 18.2), and the block replicates a
stripe's edge column where the frame has more samples. The outputs of the 18
raw columns next to an inner stripe edge therefore differ from those of the
whole frame, so neighbouring stripes must overlap by at least 36 raw columns
and each keeps its outputs but for 18 columns at each inner edge. N stripes
of width S cover N x S - 36 (N - 1) raw columns, and a frame takes the
smallest N for which this is at least its width. A stripe must start at
a raw column that is a multiple of 4, so that its color planes and its
coarse grid fall on those of the frame. Stripes whose widths are multiples
of 4 and that overlap by 36 columns do so, and the last stripe may be
narrower or overlap more.

The table gives the overlap and the stripes that a frame of 4,000 raw
columns takes in each release.

============  ========  ========  ==============  ==================================
Release       Largest   Overlap   Stripes for     Columns covered
              stripe              4,000 columns
============  ========  ========  ==============  ==================================
1.0 to 4.0    512       36        9               4,320 (eight stripes cover 3,844)
5.0           1,040     36        4               4,052
============  ========  ========  ==============  ==================================

The model check ``make stripe-check`` shows the overlap on the model, with
stripes of up to 1,040 columns against one wide stripe (Hazelton-NR
specification, section 18.2).

18. Release history
===================

Releases 1.0 to 3.0 are kept buildable. ``make releases`` rebuilds them in
worktrees under ``build/releases/``, release 3.0 by ``make signoff`` of
commit 2e53c05, release 2.0 by ``make signoff-b`` of commit 3fe96ba and
releases 1.0 to 1.3 by ``make signoff`` of commit 2a97655. ``RELEASES``
selects some of them (for example ``make releases RELEASES=3.0``). Each
rebuild is judged by its sign-off verdicts and the project scripts' results,
with only the listed power misses allowed (``scripts/release_check.py``),
and the target fails on a shallow clone.

Each figure below comes from the recorded sign-off run of its release
(``runs/signoff.csv``) and the project's scripts on the same layout.
Releases 1.0 to 2.0 were closed at 889 ps, and release 3.0 at 800 ps unless
a line says otherwise. Power is measured at each release's own clock.

The table gives releases 1.0 to 1.3, from the layouts of commits c28622a,
a3a4e46, 9495d26 and f3129df.

==============================  ====================  ==============  ==============  ==============  ==============
Target                          Limit or aim          1.0             1.1             1.2             1.3
==============================  ====================  ==============  ==============  ==============  ==============
Sign-off, 1.125 GHz             SIGNOFF PASS          PASS            PASS            PASS            PASS
Sign-off, 1.25 GHz              SIGNOFF PASS          none            none            none            none
Setup slack, SS                 met                   +23.3 ps        +23.8 ps        +24.0 ps        +23.9 ps
Hold slack, FF                  met                   +3.1 ps         +4.4 ps         +4.5 ps         +3.3 ps
Scan inputs' hold, FF           10 ps over the rest   none            none            none            +3.3 ps
Full-load power, TT             reported              28.841 mW       28.871 mW       28.888 mW       28.904 mW
Idle power                      at most 15% (aim 5%)  7.9%            7.9%            7.9%            7.9%
Half-load power                 at most 60%           68.7%, missed   68.7%           68.7%           68.7%
2-of-5 power                    check, floor 50.7% +  57.4%           57.4%           57.4%           57.4%
                                0.493 x idle
Clock insertion / skew, SS      350 / 80 ps (aims     310.1 / 47.1    312.2 / 47.5    312.2 / 47.6    314.5 / 49.8
                                300 / 60)
Worst clock slew                60 ps                 none            none            none            58.9 ps
SLVT share (spares apart)       at most 25%           5.4%            5.45%           5.45%           5.45%
Utilization, start / routed     start 53%             53.2 / 55.61%   55.64%          55.64 (56.17)%  55.64 (56.17)%
Static IR drop                  at most 3%            0.53%           0.53%           0.53%           0.53%
Throughput                      at most 1,270 cycles  1,268           1,268           1,268           1,268
                                per 1,000 px
Scan chains shifted             16                    16              16              16              16
Control outputs after reset     known                 5 of 5          5 of 5          5 of 5          5 of 5
Netlist proven against RTL      proven                yes             1,818 points    1,818 points    1,818 points
Timing models against block     within 2 ps           yes             yes             yes             yes
Pins against previous abstract  equal                 equal           equal           equal           none
Die area, width / height        fixed at RTL freeze   33,368 um2,     33,368 um2      33,368 um2      33,368 um2
                                                      1.50
Spare cells                     at least 1% of cell   none            none            1.59%, 17.3 um  24 of 1,330
                                area, within 25 um                                                    used
==============================  ====================  ==============  ==============  ==============  ==============

The table gives releases 2.0 and 3.0, from the layouts of commits e24f7ad
and 92a9d82.

==============================  ====================  ======================  ==============================
Target                          Limit or aim          2.0                     3.0
==============================  ====================  ======================  ==============================
Sign-off, 1.125 GHz             SIGNOFF PASS          PASS (so-b-final)       PASS, and ``--release``
                                                                              (hazelton_nr_c_1125)
Sign-off, 1.25 GHz              SIGNOFF PASS          none                    PASS, and ``--release``
                                                                              (hazelton_nr_c)
Setup slack, SS                 met                   +28.8 ps                +25.4 ps at 800 ps, +113.1 ps
                                                                              at 889 ps
Hold slack, FF                  met                   +8.7 ps                 +8.1 ps
Scan inputs' hold, FF           10 ps over the rest   +17.1 ps                +19.1 ps (scan_in[11])
Full-load power, TT             3.0: at most 30.7 mW  27.615 mW               **31.555 mW, missed**
                                at 1.25 GHz (2.0 aim
                                28.0 mW)
Idle power                      at most 15% (aim 5%)  2.1%                    2.1%
Half-load power                 at most 60%           69.5%, missed           **69.3%, missed** (bound
                                                                              64.2%)
2-of-5 power                    check, floor 50.7% +  58.3%                   58.1% (floor 51.7%)
                                0.493 x idle
Clock insertion / skew, SS      350 / 80 ps (aims     339.9 / 46.3            288.7 / 21.1
                                300 / 60)
Worst clock slew                60 ps                 31.9 ps                 33.7 ps
SLVT share (spares apart)       at most 25%           3.69%                   5.21%
Utilization, start / routed     start 53%             52.79 / 55.00 (55.54)%  53.20 / 55.56 (56.10)%
Static IR drop                  at most 3%            0.53%                   0.54%
Throughput                      at most 1,270 cycles  1,268                   1,268
                                per 1,000 px
Scan chains shifted             16                    16                      16
Control outputs after reset     known                 5 of 5                  5 of 5
Netlist proven against RTL      proven                1,851 points            1,827 points
Timing models against block     within 2 ps           0.94 ps                 0.95 ps
Pins against previous abstract  equal                 equal                   equal (2.0's)
Die area, width / height        fixed at RTL freeze   33,368 um2              33,368 um2
Spare cells                     at least 1% of cell   1.62%, 17.1 um          1.60%, 17.3 um
                                area, within 25 um
==============================  ====================  ======================  ==============================

The utilization row gives the starting figure and the routed one, with the
spares in parentheses. A cell reads none where the release had no such
figure.

19. Release 5.0 (revision E)
============================

Release 5.0 is revision E of the block: release 4.0's function, ports,
clock gating and 1.25 GHz grade with ten fakeram_256x128 macros, which take
stripes of up to 1,040 raw columns (Hazelton-NR specification, section
18). The stripe width register takes min(value, 1,040), rounded down to a
multiple of 4, then at least 16, and resets to 512, so a stream whose
``WIDTH`` values are all at most 512 gives release 4.0's output bit for
bit. Stripes of a wide frame overlap by 36 raw columns (section 17), and a
frame of 4,000 columns takes four stripes instead of nine. It is not a
drop-in for release 4.0's footprint: the ISP's floorplan must take the new
size, macro row and pin positions. Its views are committed in ``views/e/``,
and ``make views`` builds them, with the GDS, netlist, parasitics and the
constraints of both grades, into ``build/hazelton_nr_e/views/``.

The differences that the integrators see are listed below.

=====================  ======================================================
Item                   Release 5.0 against release 4.0
=====================  ======================================================
Outline                264.924 x 188.46 um (49,928 um2) against 201.852 x
                       143.64 um (28,994 um2). Two instances take 99,855
                       um2 against 57,988 um2, 41,867 um2 more
Macro row              The ten macros stand in one row on the north core
                       edge, 84 um tall, with the logic in the band below
                       them (specification, section 18.7)
Pins                   The same names, directions, layers, shapes and
                       edges, in the same order. Each pin keeps its offset
                       from the centre of its edge, and ``clk`` its offset
                       from the southwest corner (6.48 um), so the west and
                       east pins move up by 22.41 um and the south pins
                       right by 31.536 um in absolute terms (``make
                       lef-check``)
Supply pins            The M9 straps of the grid, at the same width and
                       pitch, over the new die
Grades and limits      As release 4.0 (``hazelton_nr_c_func.sdc`` at 800 ps,
                       ``hazelton_nr_func.sdc`` at 889 ps, shift at 10 ns);
                       IR drop is judged with 3.34 and 3.0 mW per macro
Clock latency          Mean insertion over the block's registers 304.0 ps
                       at SS, 228.3 ps at TT and 187.2 ps at FF; latest sink
                       321.7 ps and skew 34.2 ps at SS, all from ``make
                       metrics``
Function               Stripes of up to 1,040 columns; release 4.0's output
                       for every stream whose widths are at most 512
=====================  ======================================================

The port arcs of the SS models (``scripts/lib_arcs.py
views/d/hazelton_nr_SS.lib views/e/hazelton_nr_SS.lib``) changed as the
table gives, in ps, each arc read at its table's first entry. The ranges
are over the pins of a group.

===============  =====================  ===================  ==================
Port group       Arc                    Release 4.0          Change
===============  =====================  ===================  ==================
Stream inputs    Setup, rise            -90.6 to 89.9        -72.1 to +57.3
Stream inputs    Hold, rise             82.5 to 177.5        -37.7 to +90.8
``in_ready``     Clock to output, rise  527.1                +31.0
Stream outputs   Clock to output, rise  431.7 to 464.4       +21.1 to +79.0
``out_ready``    Setup, rise            104.2                -40.9
``out_ready``    Hold, rise             169.0                +47.0
``rst_n``        Setup, rise            -18.1                -57.1
``rst_n``        Hold, rise             98.2                 +59.5
``scan_in``      Setup, rise            -48.9 to 42.5        -61.8 to +56.1
``scan_in``      Hold, rise             49.2 to 126.9        -38.3 to +63.3
``scan_out``     Clock to output, rise  395.2 to 488.4       -21.2 to +72.9
===============  =====================  ===================  ==================

At FF the changes have the same signs and are smaller (the stream outputs'
clock to output changes by +15.5 to +40.7 ps and the stream inputs' hold by
-13.8 to +38.5 ps). The longer tree raises the hold that the stream inputs
need and the clock to output of every output, so a top that was timed with
release 4.0's models must be timed again with these.

The power figures come from ``make power`` at TT, with the workload, idle,
half and quarter runs of revision E's cases (1,040-column frames) at 0.800
ns on the routed netlist: full load 30.506 mW, idle 2.2%, half load 69.1%
and 2 of 5 58.1% of full load, with the macros at 3.933 mW at full load.
Sign-off takes the activity of the workload run at each grade's period:
30.203 mW of standard cells at 1.25 GHz and 27.158 mW at 1.125 GHz, with
the macros at 3.34 and 3.0 mW each for the IR drop. The macro figures rest
on the typical-only macro view and are estimates.
