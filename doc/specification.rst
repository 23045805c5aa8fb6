.. ===========================================================================
.. specification.rst    Design plan, floorplan, clocking and budgets
.. ===========================================================================

==========================
Hazelton-NR specification
==========================

1. Design
=========

Hazelton-NR is the raw denoiser of the camera ISP. It takes a 12-bit Bayer
stream in stripes of up to 512 raw columns, splits it into its four color
planes and denoises each plane by non-local means at two pyramid levels.
An upsample-merge unit then rebuilds each plane from the coarse level to the
fine level and restores Bayer order. One engine serves both levels and all
four planes at one plane-level sample per cycle, which costs 1.25 cycles per
raw pixel before the edge overhead of section 4.

The block is a flat ASAP7 partition of about 50,000 cells and ten
fakeram_256x64 macros, clocked at 1.125 GHz (889 ps). It is hardened once
and placed twice in the ISP, one instance per camera stream. The design
level and top module are ``hazelton_nr``, the clock is ``clk`` and the
modes are ``func`` and ``shift``.

The ports, the stream protocol, the configuration packets, the arithmetic,
the handling of irregular input and the reset sequence at the ports are
specified in Hazelton-NR interface and are not repeated here. The NumPy
model (``model/hnr_model.py``) is the reference for each output bit.

2. Data flow and units
======================

Data flows from west to east through the units below, one module per file.

=================  ======================  ===================================
Unit               Module                  Function
=================  ======================  ===================================
Input              ``hnr_input``           Handshake, four-word input buffer,
                                           packet parsing, Bayer phase, row
                                           and column counts, row completion
Configuration      ``hnr_config``          Noise tables (4 planes x 16),
                                           weight tables (2 levels x 64),
                                           stripe width and height,
                                           strength, coring threshold
Search rows        ``hnr_search_rows``     Five macros with the fine and
                                           coarse row stores, word packing
Window             ``hnr_window``          Fine and coarse window registers,
                                           border replication, noise scale
Reduce             ``hnr_reduce``          5-tap binomial filter and
                                           decimation from G0 to G1
Lane               ``hnr_lane``            One search offset: patch SSD,
                                           noise scaling, weight lookup
Blend              ``hnr_blend``           Weight sums, division, strength
                                           blend, coarse correction
Detail rows        ``hnr_detail_rows``     Five macros with the fine results
                                           and coarse correction rows, coring
                                           of the corrections as written
Merge              ``hnr_merge``           Expansion of the correction,
                                           addition, clamp, Bayer order
Output             ``hnr_output``          Output buffer, credits, framing,
                                           packet pass-through
Control            ``hnr_control``         Frame and row sequencing, slot
                                           choice and slot stage, flush,
                                           credit requests
Macro wrapper      ``hnr_sram_256x64``     fakeram_256x64 with its request
                                           registers, gated by its registered
                                           request, and its read data register
Clock gate         ``hnr_clock_gate``      ICGx2_ASAP7_75t_R, SE from
                                           ``scan_en``
Reset              ``hnr_reset_sync``      Two-flop synchronizer, port and
                                           core resets
=================  ======================  ===================================

The arithmetic of the reduce, lane, blend and merge units is given in
Hazelton-NR interface, section 4.

3. Row schedule and latency
===========================

Raw row *R* carries plane row *i* = *R* >> 1 of plane pair *R* mod 2
(planes 0 and 1 in even raw rows, planes 2 and 3 in odd ones), the two
planes alternating by column. A plane row of a 512-column stripe holds 256
fine samples and 128 coarse samples. The window holds five plane rows, the
four stored rows *i* - 4 to *i* - 1 and the live row *i*, and the engine
takes the sample at the window centre, two rows and HALF columns behind the
live sample (HALF is defined in section 4).

The table gives, for one plane, the G0 plane row whose arrival completes
each step of the schedule.

==================================================================  =========
Step                                                                At G0 row
==================================================================  =========
Fine row *r* denoised                                               *r* + 2
G1 row *m* formed by the reduce filter                              2 *m* + 2
Coarse row *j* denoised, correction row *j* written                 2 *j* + 6
Fine row 2 *j* released (needs correction row *j*)                  2 *j* + 6
Fine row 2 *j* - 1 released (needs correction rows *j* - 1, *j*)    2 *j* + 6
==================================================================  =========

An odd fine row *r* = 2 *j* - 1 is therefore released seven plane rows
after it arrives, and an even one six, so output rows leave seven plane rows
behind the input. The two plane pairs alternate by raw row, so seven plane
rows are 14 raw rows. Output raw row *R* - 14 leaves while input raw row *R*
arrives. While G0 row *t* arrives, the fine results of rows *t* - 6 to
*t* - 2 wait for their corrections, which sets the detail store at five
fine rows per plane (section 5).

At the end of a frame the control unit replays the last row of each plane,
which is bottom-edge replication, for 14 raw rows and the merge lag, until
the last output row has left. A frame with an odd row count gets one more
replay row of planes 2 and 3, which is not output. A frame shorter than 14
rows takes the same flush and outputs only the rows it has.

4. Slots and throughput
=======================

A slot is one cycle of the engine, which takes one plane-level sample per
slot. Each plane row at both levels costs its samples plus HALF edge
pushes, which shift a copy of the last column into the window to replicate
the right edge. HALF is the reach of the window beyond its centre column,
max(2, ``SEARCH_W``/2 + 1), where 2 is the reach of the 5-tap reduce filter.
For the planned 3 x 3 window HALF is 2.

G1 rows are formed on even plane rows (section 3), so the coarse work of
plane pair 0 falls in raw rows with *R* mod 4 = 0 and that of plane pair 1
in raw rows with *R* mod 4 = 1. The slots of one four-row period of a
512-column stripe are counted below.

==========  ==========  ==========  ============  ===========  ==========
*R* mod 4   Planes      Fine        Coarse        Edge         Slots
                        samples     samples       pushes
==========  ==========  ==========  ============  ===========  ==========
0           0, 1        512         256           8            776
1           2, 3        512         256           8            776
2           0, 1        512         0             4            516
3           2, 3        512         0             4            516
Period                  2,048       512           24           2,584
==========  ==========  ==========  ============  ===========  ==========

A period accepts 2,048 pixels in 2,584 slots, or 1,262 cycles per 1,000
pixels. Without the edge pushes it would take 2,560 slots, or 1.25
cycles per pixel. The limit is 1,270 cycles per 1,000 pixels (Hazelton-NR
interface, section 6), which allows 2,600 cycles per period, so at most 16
cycles of bubbles per period. A 12-megapixel frame takes about 13.5 ms in
512-column stripes, flush excluded.

In the busy rows the engine needs 776 cycles for 512 input pixels, so
``in_ready`` is held low for the other 264. The workload run measures the
figure (``FIGURE cycles_per_kpixel``) over whole four-row periods from raw
row 14 to the last input row of a 512-column frame. The flush at the end of
each frame is reported separately, because a 512 x 128 frame with its
flush reads about 1,400 cycles per 1,000 pixels.

5. Memories
===========

5.1 Stores
----------

Ten single-port fakeram_256x64 macros, each of 256 words of 64 bits, hold
the row stores. Samples are packed five to a word in bits 59:0, so a fine
plane row of 256 samples takes 52 words and a coarse plane row of 128
samples 26 words. The sizes are derived below for a 512-column stripe.

============  ===================================  ==========  =======  ========
Store         Contents per plane                   Words per   Words    Capacity
                                                   plane
============  ===================================  ==========  =======  ========
Search rows   4 fine rows of G0 (4 x 52 words),    312         1,248    1,280
              4 coarse rows of G1 (4 x 26 words)
Detail rows   5 fine rows of N0' and a merge lag   298         about    1,280
              of about 40 samples (1,320 samples,              1,192
              264 words), 1 correction row of D
              and 8 samples (136 samples of 13
              bits at 4 a word, 34 words)
============  ===================================  ==========  =======  ========

The search store keeps four rows of each level because the fifth row of the
window is the live row. A stored word is read for the last time when its
column enters the window as the oldest row, and the live samples then
overwrite it in place. The detail store is a circular buffer per plane. Its
fine part holds the five rows of section 3 and the merge lag, which keeps
each read behind the write it depends on and ahead of the overwrite. Its
correction part holds one row and 8 samples, because fine row 2 *j* - 1
reads correction row *j* - 1 while row *j* is written. The lag is set in the
RTL, so the detail total is given as about 1,192 words.

5.2 Bank mapping
----------------

Each macro takes one access per cycle. In the search store, row slot *s*
(0 to 3) of a plane *p* holds the plane rows *i* with *i* mod 4 = *s*. Word
*k* of a slot is numbered *L* = (4 *p* + *s*) x 52 + *k* for the fine level
and *L* = 832 + (4 *p* + *s*) x 26 + *k* for the coarse level, and is placed
in macro *L* mod 5 at address *L* div 5, at most 249. Because 52 and 26 are
2 and 1 modulo 5, the four row slots of one word index fall in four
different macros, as the table shows.

=======  ==========================  ===================================
Level    *L* mod 5                   Macros of slots 0, 1, 2, 3,
                                     relative to slot 0
=======  ==========================  ===================================
Fine     3 *p* + 2 *s* + *k*         +0, +2, +4, +1
Coarse   2 + 4 *p* + *s* + *k*       +0, +1, +2, +3
=======  ==========================  ===================================

The four stored words that one window column needs are read together as a
read group in one cycle. Five pushes of one plane at one level use one word
index, so they need one read group and one write of the five live samples.
Each push takes a slot, so at most two operations fall in five cycles, and
one operation per cycle (a read group or a write) keeps each macro at one
access per cycle with room for the row ends. Each window has a prefetch
buffer for its next read group and a write buffer that collects the live
samples. The detail store uses the same numbering and has prefetch and
write buffers as well.

Each store chooses the operation of a cycle in the cycle before and holds
it in grant registers. The choice reads the next values of the counts and
flags that it depends on, so it grants what the same rules would grant in
the cycle itself. The macros of the granted operation are known with the
choice, and each wrapper registers its own request as the enable of its
request registers (section 6.2). A read generator moves on its grant, so a
stream of the search store, or a feeder of the detail store, is never
granted reads in two consecutive cycles. The group or word of its next read
is then in its registers when the choice is made. The rule can delay a read
only while more than one prefetch entry of a stream or feeder is free,
which happens at the start of a frame, and the workload figure (section 4)
does not change with it.

The detail store forms its read requests from its readable flags of the
present cycle, not from their next values, to keep the compare of the word
counts off the grant path. A read can therefore be granted a cycle late,
but never early, because the written counts only grow. The choice takes
the running flag of the cycle before, so the first read of a frame is
granted one cycle after the frame starts running. For the same reason one
read can be granted in the cycle after the last release, and it fills a
prefetch entry that the next frame clear empties.

6. Pipeline, clock gating and operand isolation
===============================================

6.1 Pipeline and credits
------------------------

The datapath does not stall. Each stage carries a valid bit, and a slot
without input is a bubble with its valid bit low. ``out_ready`` acts through
credits, so no stall net crosses the block. The output buffer holds as many
words as the pipeline holds between a slot and its output pixel, and its
free entries are the credits. The control unit reserves a credit for each
slot that releases an output pixel, which it knows from its row counter,
and the input unit reserves one for each word of a pass-through packet. A
word that leaves the block returns one. Slots that release nothing, such as
those of the first 14 raw rows, take no credit. When no credit is free the
control unit issues no fine push, and the input waits behind ``in_ready``.

The control unit chooses the slot of each cycle from its own registers and
the readiness of the stores: a coarse push, a fine or edge push with or
without an output release, or none. The choice is registered in the slot
stage of the control unit, and the units act on the slot one cycle later.
The choice itself takes the input word, the output credit and the coarse
sample from the queue in its own cycle. A slot in the slot stage pops its
search group or detail words only at the end of that cycle, so the
readiness that the choice reads allows for that pop. A search group is
ready when the entry after a popping one holds its read group, and a
release is ready when the feeder words after the popping ones are held. A
fine push waits while the coarse queue holds more than 2 of its 8 samples,
which leaves room for the reduced samples of the pushes still between the
slot stage and the queue (select, column and three reduce stages). The
slot stage adds a cycle between input and output, and Hazelton-NR
interface, section 6, leaves the output latency open.

Two paths cross a large part of the block: each window sample fans out to
the subtractors of all lanes, and the merge adds detail words read from
the macros. Both get a register stage at each end.

6.2 Clock gating and operand isolation
--------------------------------------

Each stage register group is clocked through ``hnr_clock_gate``, a wrapper
around the ICGx2_ASAP7_75t_R cell whose SE pin is driven by ``scan_en``. Its
enable is the registered valid of the stage before, ORed with the core
reset so that gated control registers see the edges that reset them
(section 7). The enable register is copied for each group of gates and
placed beside them, because a gate receives its clock earlier than its
flops (section 11.2). The configuration tables are gated by their write
enables.

The slot stage of the control unit (section 6.1) and the grant registers
of the stores (section 5.2) let the stages that take a slot or a grant be
gated like any other stage. The select stage of the search store is gated
by a copy of the registered push valid, and the merge registers of the
detail store and the slot flags of the merge unit by copies of the
registered release valid. Each copy is registered from the slot choice, in
the cycle that loads the slot stage. The first read return stage of each
store is gated by its read grant, and a macro wrapper's address, data and
write registers by its own registered request.

The state of the row stores is gated by the same grants. Each stream of the
search store has a gate for its read generator, allocation count, written
count and write locations, opened by a copy of its read or write grant.
Each writer of the detail store is gated by a copy of its pending flag, and
each reader with its allocation count by a copy of its read grant. The
lower reader also steps without a grant while it passes a row that it does
not read, so its copy is also set from the next values of its flags while
the frame runs, and in the cycle of frame_clear, because the first of those
steps comes in the first running cycle. Every one of these gates also
opens on frame_clear.

The control unit and the rest of the row stores (pop counts, readable
flags, result counts and the position in the fine word) hold state that
changes only while a frame is in flight. Their registers are gated by a
frame enable, which the control unit computes one cycle ahead (high outside
the idle state and during reset) and each unit registers as its own copy.
The control unit's own registers load on the slot choice, which is known
only in its own cycle, so they cannot be gated by the slot. The registers
derived from the stripe width are gated by the write of the width, one
cycle late. A macro wrapper's read data register loads only in the cycle
after a read.

Above the unit gates stand branch gates. The reduce, window, blend and
merge units, each lane and each row store have one, and every clock gate,
macro wrapper and valid, grant or enable register of the unit takes its
clock from it. A branch gate is enabled by the unit's own copy of the
frame enable (high outside the idle state and in every cycle of the core
reset), registered beside it from the frame enable's next value ORed with
the core reset, so that it also passes the edge after the reset that
returns the reset-forced enables to zero. A row store's frame gate hangs on
its branch gate, and the control unit's queue gate on its frame gate. The
31 entry gates of the output buffer hang on one gate opened by
``write_valid_q`` or the reset. Outside a frame the branch gates are closed
and the units' part of the clock tree stops. Two rules keep this exact, and
the branch check of the testbench asserts them at every edge at which a
branch gate is closed: no gate under it is enabled, and no register under
it would change if it were clocked.

The registers below run on the free clock, 52 of the 13,929 flops of the
routed block (spares apart).

=============================  =================================================
Group                          Reason
=============================  =================================================
Reset synchronizer             Must see every edge
Root gate enables              The registered enables of the gates that stand
                               at the root: branch, frame and geometry gates
Frame sequencer                Must see a frame start in any idle cycle
Input handshake                Moves on acceptance, which comes from
                               ``in_valid`` too late for a gate enable, and
                               the only earlier enable is high when idle
Credit counter, output valids  Change on ``out_ready`` in any cycle
Slot valids                    The push and release valids of the control
                               unit's slot stage
=============================  =================================================

A gated register holds its value. The inputs of the distance arithmetic in
the lanes, of the weighting and division in the blend and of the merge
adder therefore hold whenever their stage has no valid data, and no
separate isolation cells are needed.

Data registers have no reset. Control registers reset synchronously.

7. Reset
========

``rst_n`` is asynchronous at the port and is sampled by two flops in series
in ``hnr_reset_sync``, so both its assertion and its release act on clock
edges. No register has an asynchronous reset, because the ASAP7 scan flops
have none. The synchronizer output is the port reset, which clears the
``in_ready`` and ``out_valid`` registers. One more flop delays it by a cycle
into the core reset, which resets the control registers of all units. The
ports ``in_ready`` and ``out_valid`` are their registers ANDed with the
synchronized port and core resets, so they fall as soon as the port reset
is asserted, a cycle before their registers are cleared, and open no
earlier than the first edge at which the core is out of reset. No port
accepts or offers a transfer while the logic behind it is in reset, and
``rst_n`` reaches a port only through the synchronizer. The sequence edge
by edge is given in Hazelton-NR interface, section 7.

The minimum reset length follows from that sequence. Counting from edge *k*,
the first edge that samples ``rst_n`` low, the synchronizer asserts the port
reset at edge *k* + 1, and ``in_ready`` and ``out_valid`` fall after it.
The port registers and the core reset flop capture it at edge *k* + 2,
and the core registers at edge *k* + 3. The core reset
reaches the gate enables through the OR gate ahead of each gate latch,
which is transparent while ``clk`` is low, so the gated clocks run at edge
*k* + 3. ``rst_n`` must therefore stay low for four rising edges of ``clk``
(*k* to *k* + 3): two for the synchronizer, one for the port registers and
the enables, and one for the core to capture. ``clk`` must run during reset.
A shorter pulse is not guaranteed to reset the block.

After reset the width, height, strength and coring threshold hold their
reset values, the
noise and weight tables keep their contents, all valid bits are low and the
block waits for a frame or a packet.

8. Size
=======

The search window is the only sizing parameter. ``SEARCH_W`` may be 3 or 5
and ``SEARCH_H`` 1 or 3, and the window sets the number of lanes, one for
each offset other than zero. The design is planned at 3 x 3. The macros do
not change with the window, and the throughput changes only through HALF.
A five-column window has HALF = 3, which gives 2,596 slots per four-row
period and 1,268 cycles per 1,000 pixels, still within the limit of 1,270.
Its edge pushes depart from the requirement that the throughput does not
change with the window by at most 0.5%, and every legal window meets the
limit of 1,270.
The RTL takes every legal window. ``make bench-windows`` runs the
testbench on it at 3 x 3 and 5 x 3 as well as at the built 5 x 1 (Hazelton-NR
verification, section 3.4); 3 x 1 is not run.

The legal windows are listed below with the trial synthesis of each, all
from one RTL at SS with registers kept (run record window-trial). The window
is set to the legal value whose count is nearest 50,000, which is 5 x 1, and
the outline (section 9.1) is fixed from that netlist at RTL freeze. The
sign-off limit on the cell count is 100,000.

==========  ======  ======  ==============  ========  ===============
Window      Lanes   HALF    Cycles per      Cells     Cell area
                            1,000 pixels              (um2)
==========  ======  ======  ==============  ========  ===============
3 x 1       2       2       1,262           43,582    6,860
3 x 3       8       2       1,262           78,376    11,767
5 x 1       4       3       1,268           55,804    8,628
5 x 3       14      3       1,268           113,830   16,713
==========  ======  ======  ==============  ========  ===============

The 5 x 1 netlist of RTL freeze had 56,553 cells and 14,214 registers,
and gave the outline of section 9.1. The netlist of release 1.0 (commit
c28622a), with the slot gating, has 56,902 cells and 14,281 registers, and
starts at 53.2% of the fixed core.

9. Floorplan
============

9.1 Outline
-----------

The ten macros occupy 10 x 16.72 x 42 = 7,022 um2. The core is a rectangle
of 3:2, wide to tall, sized for 53% starting utilization::

    core area = (cell area + 7,022 um2) / 0.53

At 50,000 cells of 0.12 um2 on average the cell area is 6,000 um2 and the
core area 24,570 um2, which gives a core of about 192 x 128 um. The outline
was computed by this rule from the netlist of RTL freeze and is now fixed.

Every flop is replaced by its scan twin after the floorplan, so the cell
area counts each flop at the area of its scan flop. The height is rounded
to a multiple of eight rows (2.16 um), which keeps the pins of the north
macros on M4 tracks, and the width to two sites. The core margin is
2.16 um on every side. The table gives the outline that this rule yielded
for the netlist of RTL freeze (commit 97ec621).

==============================  ==================
Quantity                        Value
==============================  ==================
Netlist cell area               8,782.8 um2
Scan flop increase (14,214)     1,036.2 um2
Macro area                      7,022.4 um2
Core area at 53%                31,776 um2
Core                            219.56 x 144.72 um
Core area as drawn              31,775 um2
Starting utilization            53.0%
Die                             223.88 x 149.04 um
==============================  ==================

From RTL freeze on, the outline stays as given in the table. The die
(223.884 x 149.04 um) is written into the block's setup as fixed figures and
held by the sign-off limits on its area, width and height. The floorplan
reports the starting utilization that a netlist gives in that outline and
stops with an error outside 50% to 56%, since a netlist about 6% larger or
smaller than the one of the freeze needs a new outline decision. The
floorplan check holds the die to the same figures. An RTL change after the
freeze names its reason (a report, a review finding or a failing test) in
its commit message and in the run record that follows it.

9.2 Macros
----------

The macros (16.72 x 42 um) stand upright, because all their pins lie on one
vertical edge, on M4. They sit flush with the north and south core edges,
which leaves a band of 128 - 2 x 42 = 44 um between the two macro rows at
the planned outline, and of 144.72 - 2 x 42 = 60.72 um at the outline of
section 9.1. The five search macros (``u_search.u_bank_0`` to
``u_bank_4``) are placed in the west half and the five detail macros
(``u_detail.u_bank_0`` to ``u_bank_4``) in the east half. Each macro turns
its pin edge toward the logic it serves. Channels between macros are at
least 15 um wide or are covered by a placement blockage.

The band holds the datapath in its order from west to east: the input and
configuration units at the west edge, the row store logic and the window
array, the lanes placed around the window, the blend, and the merge and
output registers at the east edge.

9.3 Pins
--------

The pins are placed by interface as listed below. Signals route on M1 to
M7 only.

===============  ======  =======  ==========================================
Interface        Pins    Edge     Position
===============  ======  =======  ==========================================
Input stream     21      West     Centred (``in_*``)
Output stream    21      East     Centred (``out_*``)
Scan             33      South    ``scan_en``, ``scan_in``, ``scan_out``
Reset            1       South    ``rst_n``
Clock            1       South    West end, at the southwest corner
===============  ======  =======  ==========================================

9.4 Power grid
--------------

The power grid uses the layers below. The M9 straps are the supply pins of
the block, and the macros are connected to the grid. The static IR drop is
at most 3% per rail, with each macro taken at 1.5 mW.

=========  ===================================================================
Layers     Use
=========  ===================================================================
M1, M2     Standard-cell rails
M3, M4     Signals, macro pins on M4
M5, M6     Straps
M7         Signals, and straps of 0.544 um at a pitch of 10.8 um that join
           the M6 straps to the M8 mesh
M8, M9     Mesh, with the M9 straps as supply pins
=========  ===================================================================

10. Clocking
============

The ISP clock controller drives ``clk`` at the southwest corner. From the
pin the clock runs on a trunk with a non-default rule on M6 and M7 to the
centre of the datapath band, about 96 um east and 64 um north of the pin at
the planned outline, and from there through a balanced tree to the gates
at the root: the branch gates of the units, the frame and geometry gates
and the free registers (section 6.2). Each branch gate drives a subtree of
unit gates, and each unit gate a subtree of flops. The clock pins of the
macros are leaves of their row store's branch tree, fed one level above a
register leaf of that tree, and are balanced with the flops.

The tree is aimed well inside its limits at SS, as the table shows, because
the farthest gates and the east-edge output registers sit at the end of the
longest branch.

=================  ========  ========  ========
Quantity           Aim       Limit     Margin
=================  ========  ========  ========
Insertion delay    300 ps    350 ps    50 ps
Skew               60 ps     80 ps     20 ps
=================  ========  ========  ========

The port budgets are measured from the mean clock arrival (section 11.3),
so the insertion delay itself does not reduce them.

11. Timing budgets
==================

11.1 Stages
-----------

Setup is met at SS (0.63 V, 100 C). A stage between two flops has the
budget below. The flop figures are typical values of the DFFHQN cells of
the ASAP7 library at SS for a light load.

=================================================  ==========
Item                                               ps
=================================================  ==========
Clock period                                       889
Setup uncertainty                                  -27
Clock-to-output of the launching flop              about -80
Setup of the capturing flop                        about -25
5% late derate on clock-to-output and logic        about -40
Logic and wire                                     about 717
=================================================  ==========

The derate on the clock branches that launch and capture do not share takes
a few more picoseconds, so a stage has a little over 700 ps for logic and
wire. SLVT cells are at most 25% of all cells, as the leakage budget of the
phone processor requires, so synthesis starts from RVT cells and uses LVT
and SLVT only where timing needs them.

11.2 Gate enables
-----------------

The enable of a clock gate is launched by its enable register and captured
by the latch of the gate. The gate receives its clock earlier than its
flops by the delay through the gate and its subtree, about 60 ps, and its
enable setup at SS is about 60 ps, some 35 ps more than a flop's. The
enable path therefore has about 620 ps. It holds one register and one OR
gate, and it meets this budget as long as each copy of the enable register
is placed beside its gates.

A branch gate stands one level nearer the root than the gates of its unit,
so it receives its clock earlier than the unit's flops by its own subtree,
a unit gate and that gate's subtree, about 110 to 160 ps at SS. Its enable
path holds only its copy register, placed beside it, and has about 520 ps.
A unit gate and its enable register both take their clock from the branch
gate, so the unit gate's path keeps the budget above.

The enable registers of the slot gates take their D input from the slot
choice of the control unit (the push and release valids before the slot
stage). The request register of each macro wrapper and the gate copies of
the store state take theirs from the grant choice of the store (section
5.2). These paths end at a register and have the budget of a stage
(section 11.1). The slot choice runs from the readiness of the stores,
which is therefore formed from registers of the stores and the slot stage
alone. The grant choice runs from the next values of the store counts and
ends at the wrapper beside its macro. The search store therefore writes its
next counts as shallow cases of the present ones, and the detail store
takes readable as a register (section 5.2).

11.3 Ports
----------

Input and output delays in ``func`` are 355 ps and 400 ps, both measured
from the mean clock arrival at the registers of the block. An input then
has 889 - 355 - 27 = 507 ps to reach its first register, less that
register's setup and its clock's deviation from the mean. An output has
889 - 400 - 27 = 462 ps for its register's deviation from the mean, a
clock-to-output of about 80 ps and the wire to the pin. A register beside
the pin meets either budget with room for the wire and for the skew,
wherever the logic behind it is placed. Each input is therefore registered
at its edge, ``in_ready`` and ``out_valid`` come from registers through
one AND gate with the two synchronized resets, the output word comes
straight from registers, and no path runs combinationally from an input to
an output.

11.4 Macros
-----------

The fakeram_256x64 model has a typical view only. It is used at all
corners with a 10% derate, which turns its clock-to-data delay of 218 ps
into 240 ps. Its read data is registered beside its pins, inside
``hnr_sram_256x64``, so the path across the block to the merge adder starts
at a flop. All timing and power figures at the macros rest on this
typical-only model and are estimates.

11.5 Hold
---------

Hold is met at FF with 8 ps of hold uncertainty. A macro input needs 50 ps
of hold, or 58 ps with the uncertainty, which is more than the
clock-to-output of a flop at FF (about 35 to 45 ps). Hold repair after the
clock tree therefore adds delay on the macro input nets. Paths between flops need
little, because the hold time of the DFFHQN cells is close to zero, but
those between sibling gated branches lose the arrival difference of the
branches. Hold repair takes the kit's HB delay cells, one of which stands
for a chain of two to four small buffers. A scan input reaches the first
flop of its chain over a short path, so the layout repairs these paths to
10 ps more than the others. ``make scan-in-hold`` checks that margin at FF
on the routed layout (Hazelton-NR verification, section 6).

12. Power
=========

12.1 Loads and targets
----------------------

Standard-cell power is compared with full load at the loads below. The
engine shares follow from the full-load rate of 0.789 pixels per cycle
(section 12.2), and ``out_ready`` is high at all loads.

=============  =======================  ========  ========  ===========  ========
Load           ``in_valid``             Pixels    Engine    Ratio to     Run
                                        per       busy      full load
                                        cycle
=============  =======================  ========  ========  ===========  ========
Full           Every cycle              0.789     100%      Reference    workload
Idle           Never, clock running     0         0%        At most 15%  idle
Half           Every other cycle        0.5       63.4%     At most 60%  half
Two of five    2 of every 5 cycles      0.4       50.7%     Check only   quarter
=============  =======================  ========  ========  ===========  ========

12.2 Half-load bound
--------------------

Let *i* be the idle ratio and *f* the pixel rate at full load. If each
pixel costs the same energy at all loads, the power at a rate of *r* pixels
per cycle is *i* + (1 - *i*) x *r* / *f* of full load. With the 5 x 1 window
(HALF 3, section 8) the edge pushes of section 4 take 2,596 slots a period,
so the block accepts 1,000 pixels in 1,268 cycles and *f* is 0.789. At half
load *r* is 0.5, so the ratio is at least::

    0.634 + 0.366 x i

The half-load target of 60% therefore cannot be met by any gating, even
with nothing drawn when idle. The half-load ratio is still measured as
stated and compared with 60%, and the miss stands in ``signoff/pending``
with this bound. The design aims at an idle ratio of 5%, which puts the
bound at 65.2%, 5.2 points above the target. The power script prints this
bound beside the measured ratio.

The power script also reports the ratio at 2 of every 5 cycles, half the
full-load pixel rate, whose floor is 0.507 + 0.493 x *i*. A ratio close to
this floor shows that the gating scales the power with the work. A ratio
well above it shows clocks or operands that toggle without valid data.

12.3 Measurement
----------------

Power is measured by the power script on the routed netlist with extracted
parasitics at the typical corner, with the activity of the runs listed in
section 12.1. The full-load window covers whole four-row periods from raw
row 14 to the last input row, where the engine is busy in all cycles, and
the workload run prints its start and end times. The SLVT share, insertion
delay, skew and utilization are measured by the scripts of section 14.3.
The power breakdown gives each instance's power from the same activity,
summed by unit and by cell group (tree buffers above the gates, buffers
under them, gates, free and gated flops, hold buffers, spares and logic).

12.4 Aims of revision B
-----------------------

Revision B (release 2.0) keeps every limit above and aims at the figures
below, which the power script judges. Its measured figures are in the
README and in the run record of revision B.

======================  ==============  ==============
Figure                  Release 1.3     Revision B aim
======================  ==============  ==============
Full load               28.904 mW       At most 28.0 mW
Idle to full load       7.9%            At most 5.0%
Half to full load       68.7%           At most 67.0%
2 of 5 to full load     57.4%           Reported beside its floor
======================  ==============  ==============

13. Modes
=========

The block has two modes, given below. Setup is checked at SS and hold at FF
in both.

=========  ==================  ================  ==============================
Mode       ``clk`` period      ``scan_en``       Port budgets
=========  ==================  ================  ==============================
``func``   889 ps (1.125 GHz)  Held low          Inputs 355 ps, outputs 400 ps
``shift``  10 ns (100 MHz)     High              Inputs 40%, outputs 45% of
                                                 the period
=========  ==================  ================  ==============================

In ``shift`` the SE pins of all clock gates are high, so all scan flops are
clocked. The 16 scan chains run from ``scan_in[n]`` to ``scan_out[n]``. They
are stitched by location after the first global placement, and no chain
ends on the first stage of the reset synchronizer. The ASAP7 scan flop has
an inverting output only, so the data inverts at each flop along a chain.

14. Verification and sign-off
=============================

14.1 Model and testbench
------------------------

This specification and the NumPy model come before the RTL. The
self-checking testbench is written from the specification by someone other
than the RTL's author. It drives only the ports and compares each output
word with vectors that the model generates into ``tests/cases/``. It has
the runs below, which together take less than 40 s.

=============  =============================================================
Run            Traffic
=============  =============================================================
workload       Full load on 512-column frames, with the throughput figure,
               the flush cycles and the power window
idle           Configured block, clock running, no valid input
half           ``in_valid`` every other cycle
quarter        ``in_valid`` on 2 of every 5 cycles
random         Random valid and ready over several frames and packets
packets        Configuration and pass-through packets, with a long
               pass-through packet while ``out_ready`` is low
borders        Stripes of 16 and 512 columns, flat full-scale fields, clipped
               highlights, small and large heights
malformed      All cases of Hazelton-NR interface, section 5, with short
               and cut-off frames
reset          Reset in mid-traffic and in each phase of a transfer, at the
               minimum length, with an access in the first cycle after it
strength0      Strength 0, where the output equals the input
drain          One frame and then no traffic, and ``out_ready`` low for long
               stretches at frame start, mid-frame and in the flush
=============  =============================================================

Hazelton-NR design review lists the run that covers each finding of the
plan reviews.

14.2 Sign-off
-------------

Sign-off is ``signoff run`` against the locked limits, in the modes of
section 13: ``signoff/hazelton_nr_c.toml`` at the 1.25 GHz grade and
``signoff/hazelton_nr_c_1125.toml`` at 1.125 GHz, on the same layout
(section 16.1). It runs the testbench on the RTL and
the netlists with coverage and mutants, and checks equivalence, clock-domain
crossings, setup and hold at SS and FF with extracted parasitics and 5% OCV,
port budgets and skew at the port registers, slew, capacitance and fanout,
placement, routing, antennas, the power grid, static IR drop, DRC and LVS.
Its goal ``bench_cycles_per_kpixel`` holds the workload figure to at most
1,270.

CI runs ``signoff run --only lock,design,bench,coverage,mutants``, the
flow through global placement with an equivalence check of its last
netlist against the RTL, ``signoff run --early`` on the placed design, and
the floorplan and spare checks of section 14.3 on the global placement.
``make signoff`` rebuilds the block from a clean checkout to GDS and runs
both sign-offs, one after the other, and the scripts below outside CI,
the spare check on the routed DEF among them. Until one such
run passes, each miss stands in ``signoff/pending`` with its figure.

14.3 Project scripts
--------------------

Scripts of the project cover what the sign-off command does not measure.
The block is flat, so no timing across a hierarchy is needed.

=======================  =====================================================
Script                   Checks
=======================  =====================================================
Scan shift simulation    A pattern shifts through each chain in ``shift``
Four-state simulation    No control output is unknown after reset
Power                    Idle, half-load and 2-of-5 ratios (section 12)
Implementation figures   SLVT share, insertion delay, skew, utilization
Two-period timing        The routed layout at 889 and 800 ps in one session,
                         by unit, with the clock share of the worst paths
Floorplan check (CI)     Utilization, keep-outs, pin sides, macro orientation,
                         scan chains, routing layers
Spare check (CI)         Count, mix, spread, density and tie-off of the spare
                         cells (section 15)
=======================  =====================================================

15. Spare cells
===============

Spare cells are placed with the floorplan, so that a later functional fix
costs metal masks only. Each group is legalized at its centre and fixed
before global placement, and placement, repair, the clock tree, fill and
the router work around the spares. The spares add no function. Release 1.2
added the same groups to release 1.1's routed database with every other
cell locked, and revision B builds them into the layout from the floorplan
on instead, so that no routed wire has to give way to them.

15.1 Groups
-----------

The spares stand in 57 groups. Each group holds the 23 cells of the table
below, and every third group holds one clock gate as well, which gives
1,330 cells of 169.8 um2. The kinds are those that synthesis and repair may
use in this design, so the xp and x1p sizes of the kit are not among them.
XOR2x2 and XNOR2x2 are smaller than their x1 twins.

==============================  =====  ==========================================
Cell                            Count  Use in a fix
==============================  =====  ==========================================
INVx2_ASAP7_75t_R               2      Inversion, polarity of a term
BUFx2_ASAP7_75t_R               2      Timing buffer, hold delay
BUFx4f_ASAP7_75t_R              1      Timing buffer for a net of many loads
NAND2x1, NOR2x1 (RVT)           2 + 2  Compare and enable terms
NAND3x1, NOR3x1 (RVT)           1 + 1  Wider terms
AOI21x1, OAI21x1 (RVT)          1 + 1  Compare terms, carry stages
AOI22x1, OAI22x1 (RVT)          1 + 1  Mux select, compare terms
XOR2x2, XNOR2x2 (RVT)           1 + 1  Equality and compare terms
AO22x1_ASAP7_75t_R              1      Mux, hold path of a register bit
SDFHx1_ASAP7_75t_R              2      Register or counter bit (the scan flop)
TIELOx1_ASAP7_75t_R             3      Tie-off of the group's inputs
ICGx2_ASAP7_75t_L               1/3    Clock gate of a new register group
==============================  =====  ==========================================

A group is sized for one of the usual small fixes: a compare term of a few
bits, a mux select, an enable term, a register or counter bit in the
configuration or control logic with its hold and reset gates (SDFHx1, AO22x1
and NOR2x1), or a timing buffer. A fix that needs more takes the groups
next to it.

15.2 Spread
-----------

The groups lie on a grid over the band between the macro rows and in the
channels between the macros, with more groups over the configuration,
control, output and detail-row logic. The outline, the macros and the band
are those of release 1.2, so the grid and the channel groups keep their
centres. The extra groups were checked against the layouts of revision B
built with the spares in place. Two of them move, because the logic that
they serve is placed elsewhere in revision B: the coring registers lie at
x 191 to 196 and y 78 to 91, beside the correction registers of the detail
rows, and the settings gate is placed by the clock tree between x 107 and
124 and y 77 and 87. The table gives the centres in um.

===============  =====================================  ============================
Region           Centres                                Groups
===============  =====================================  ============================
Band             y = 56, 74, 92; x = 16 + 27.6 k        24
South channels   y = 14, 34; x = 12.3, 32.6, 71.3,      14
                 111.9, 152.5, 191.3, 211.6
North channels   y = 115, 137; x = 30.8, 71.3, 111.9,   10
                 152.5, 193.1
Configuration    (193, 84) coring registers, (114, 82)  3
                 settings gate, (205, 36) tables
Control          (32, 80), (50, 80)                     2
Output           (66, 93), (78, 93)                     2
Detail rows      (182, 99), (194, 99), at the coarse    2
                 correction compare
===============  =====================================  ============================

The plan must meet three floors, which the spare check measures on the
DEF of global placement and on the routed DEF. The spares hold at least 1%
of the area of the other standard cells, no standard cell lies farther
than 25 um from a group centre, and the groups per unit area over the
configuration, control and output registers exceed those over the whole
core. The table gives revision B's figures.

=================================  ================  ================
Figure                             Global placement  Routed
=================================  ================  ================
Spare area, share of other cells   1.68%             1.59%
Worst distance to a group centre   22.7 um           16.8 um
Groups per 1,000 um2, core         2.30              2.30
Configuration registers            2.63              2.68
Control registers                  3.34              3.36
Output registers                   3.23              3.23
=================================  ================  ================

15.3 Placement
--------------

The floorplan stage builds the groups after the scan swap and before the
power grid. Each cell starts at its group's centre, the spares are
legalized while every other cell is held, and they are then fixed. A group
packs into about 3 x 2.5 um, and no spare lies more than 1.3 um from its
centre. The stage stops when a spare lands more than 6 um from its centre,
which a centre over a macro or a full row would cause.

The starting utilization is 53.2% without the spares and 53.7% with them.
The range of section 9.1 applies to the netlist alone. Global placement
treats the groups as fixed cells, and the logic settles around them. In
squares of 10 x 10 um at the centres, the routed cell density is 48.5%
with the spares (45.4% logic) against 46.6% at the same places in a layout
without them, and the core average is 43.8%.

15.4 Tie-off, scan and repair
-----------------------------

Every input of a spare is tied low through a tie cell of its own group, and
every output is left open. One tie cell serves the two flops and the clock
gate (11 inputs), and the gates take the other two in turn (at most 22
inputs each). A spare flop, with D, SI, SE and CLK low, holds its state and
drives nothing, and a spare clock gate holds its output low. Because their
clock pins are on tie nets, the clock tree does not reach the spare flops
and clock gates. The tie nets are routed by the global and detailed router
with the other signal nets.

The spares are fixed, and they and their tie nets are marked don't-touch
in the database, so that no repair step buffers, resizes or moves them. The scan swap and the
chain stitch after global placement skip every ``spare_*`` cell, so the
spare flops are outside the 16 scan chains until a fix uses them. The scan
checks count a spare flop whose D is still on its tie net apart, and fail
on any other flop that no chain reaches. A fix that uses a spare flop
stitches it into a chain by metal.

15.5 Fixes
----------

A fix is made on the routed database. Only the nets that the fix names,
and any signal net whose M2 wires lie over a pin that it connects, are
routed again, and every other wire keeps its shapes. A clock net is never
routed again. The routed-database stage that added release 1.2's spares
uses the same groups and the same method, and stays available for a block
whose layout was built without spares.

A fix is found as rectification points: the nets whose values must change,
driven by a new cone that is mapped onto the spare kinds and placed on the
free spares nearest its loads. The old driver of such a net stays in place
with its output open. A new register is a spare flop on the clock leaf of
the nearest register of its clock gate, and joins the chain right behind
that register. A clock leaf that takes a new register is held to 50 ps of
slew at TT, below the limit of 60 ps, and the fix's own sign-off checks the
slew of every clock net before the fix is released.

16. The 1.25 GHz grade
======================

Revision C closes the block at 800 ps (1.25 GHz) at SS, with hold at FF,
with the function, outline, pins and macros of release 2.0. The same routed
layout is signed off at the 1.125 GHz limits of this specification too, so
one netlist serves both grades. The grade changes only the limits below;
every other limit and target of this specification holds at both.

16.1 Limits and configurations
------------------------------

The grade's limits differ from the specification's as follows.

=======================  ======================  ======================
Item                     1.125 GHz               1.25 GHz grade
=======================  ======================  ======================
``clk`` in ``func``      889 ps                  800 ps
Input / output delay     355 / 400 ps            320 / 360 ps
Macro power for IR drop  1.5 mW each             1.67 mW each
=======================  ======================  ======================

The two sign-off configurations read the same layout.

=============================  ========================================
Configuration                  Limits and constraints
=============================  ========================================
``hazelton_nr_c``              The grade's limits, ``hazelton_nr_c_func.sdc``
``hazelton_nr_c_1125``         The specification's limits, ``hazelton_nr_func.sdc``
=============================  ========================================

The layout is built at the grade's period. Power, activity for the IR drop
and the ratios of section 12 are measured at 800 ps for the grade.

16.2 Stage budget
-----------------

A stage between two flops has the budget below at 800 ps. On release 2.0's
worst paths the launch clock arrived 38 to 57 ps after the capture clock
with the 5% derates, of which the timer gave 15 to 41 ps back as the
pessimism of the shared clock path, leaving 9 to 42 ps. The nominal skew of
the same pairs was 8 to 28 ps, so the clock's share of a stage is counted
as about 30 ps.

=================================================  ==========
Item                                               ps
=================================================  ==========
Clock period                                       800
Setup uncertainty                                  -27
Clock-to-output of the launching flop              about -80
Setup of the capturing flop                        about -25
5% late derate on clock-to-output and logic        about -35
Launch after capture, derated, less pessimism      about -30
Logic and wire                                     about 600
=================================================  ==========

Synthesis is run at 800 ps, and a stage is cut in RTL where its logic
alone takes more than about 600 ps there, so that placement, the scan
flops and routing keep some margin.

16.3 Gate enables, ports, macros and hold
-----------------------------------------

The gate-enable budgets of section 11.2 lose the 89 ps of the shorter
period. A unit gate's enable has about 531 ps and a branch gate's about
431 ps, and each still holds one register and one OR gate at most.

An input has 800 - 320 - 27 = 453 ps to reach its first register, and an
output 800 - 360 - 27 = 413 ps for its register's deviation from the mean,
its clock-to-output and the wire to the pin. The registered ports of
section 11.3 meet both.

The macro's clock-to-data delay is 240 ps with its 10% derate
(section 11.4). The read data is registered beside the macro pins, which
leaves about 400 ps for that wire even with the macro's clock gate
(section 16.6) in its clock path.

Hold at FF is repaired as in section 11.5, with the scan inputs repaired to
10 ps more than the other paths.

16.4 Lanes
----------

A 12 x 12 square and the sum of nine squares each took most of a period at
800 ps, so the square and the sum are spread over three stages. A
difference *d* = 64 *h* + *l* (*h* = *d*\ [11:6], *l* = *d*\ [5:0]) has
the square 4096 *h*\ :sup:`2` + *l*\ :sup:`2` + 128 *h* *l*. The two small
squares do not overlap, so stage 2 keeps them as one 24-bit word beside
the 12-bit cross product, three 6 x 6 products in all. The lane has seven
stages.

=====  =================================================  ===============
Stage  Result                                             Register bits
=====  =================================================  ===============
1      Absolute differences of the nine taps              9 x 12
2      Squares word and cross product of each tap         9 x (24 + 12)
3      Sum of the three squares of each window row        3 x 26
4      Patch distance, the sum of the three row sums      28
5      Four 28 x 4 products of the distance and scale     4 x 32
6      Rounded sum, saturation and table index            7
7      Weight table read                                  8
=====  =================================================  ===============

The noise scale is multiplied in its own stage, as before. The candidate
pixel and the level follow the stages.

16.5 Division
-------------

The blend divides 2 SX + SW by 2 SW in six stages of two quotient bits, as
in release 2.0 (stages 4 to 9 of the blend). The partial remainder *r*
enters each stage below *D*, and *t* is *r* shifted left by two with the
next two dividend bits, so *t* < 4 *D*. The stage forms the three trial
differences *t* - *D*, *t* - 2 *D* and *t* - 3 *D* at once, and the largest
non-negative one gives the two quotient bits and the next remainder. This is the same quotient as two
restoring steps in a row, with one subtraction and a four-way choice in
place of two subtractions in series. The blend keeps its 11 stages, and the
lane and blend latencies are stated in ``hnr_pkg``.

16.6 Output buffer, queue and macro gates
-----------------------------------------

A credit is held from the slot choice that takes it until its word has
left the output buffer and the returned credit is registered (section 6.1).
The lanes and the blend are not on this path, because a released pixel was
written into the detail store rows earlier. ``hnr_pkg`` states the cycles
of the credit's path, and the output buffer's depth is their sum, so that a
cycle added on that path adds an entry. The path takes 5 cycles from the
choice to the merge write, 2 through the output's write stage and register,
and 2 for the credit counter and the next choice, so the buffer holds 9
words. The workload reads 1,268 cycles per 1,000 pixels with 9 entries, as
with release 2.0's 32, and 1,329 with 8. The testbench's credit check holds
the first of these latencies to the package in every run. The coarse queue's room is its
depth less the stages from the slot stage to the queue, also taken from the
package (section 6.1).

Each macro wrapper has a clock gate of its own, opened by the registered
chip enable of the macro or by the reset, so the macro's clock pin sees an
edge only in a cycle in which it is accessed. The placer puts the gate
between its enable register and the macro's clock pin, the clock stage
fails if it stands more than 100 um from that pin, and the clock tree
takes the gate's clock pin as an ordinary sink. This replaces the leaf buffers of section 10,
which were fed from a register leaf of the macro's clock net within a
reach, and which left a search macro's pin 126 um from its nearest leaf in
release 2.0.

16.7 Clock tree and power
-------------------------

The aims of section 10 hold at the grade: 300 ps of insertion and 60 ps of
skew at SS, against limits of 350 ps and 80 ps. The tree's leaves aim at
50 ps of clock slew, below the sign-off limit of 60 ps, so that each leaf
drives more registers.

Full-load standard-cell power at TT is at most 30.7 mW at 1.25 GHz, the
same 24.55 pJ per cycle as release 2.0. Idle is at most 15% of full load,
with an aim of 5%. The half-load ratio is reported against 60% and against
release 2.0's 69.5%, with the bound of section 12.2.

17. Revision D
==============

Revision D is an area-recovery derivative of release 3.0, released as 4.0.
It keeps release 3.0's function, ports (names, edges, order and layers),
ten ``fakeram_256x64`` macros, clock pin corner and 1.25 GHz grade, in new
base layers and a smaller outline, and it adds clock gates on the register
groups that load under an enable. The image signal processor carries two
instances of the block, so each square micron saved counts twice.

17.1 Departure, limits and configurations
-----------------------------------------

Revision D departs on purpose from one requirement of the block as
specified in section 9.1, the starting utilization of 53%. At 53% the
gated netlist would allow a die only about 2% smaller than release 3.0's,
against the 10% that the derivative is for. Releases 1.0 to 3.0 keep the
53% outline and stay buildable from their commits. The project's
utilization check judges revision D against the starting figure given in
section 17.2, and the pending list records the departure.

The outline limits are the two locked goals below, in both limits files.

=======================  ==========================================
Goal                     Limit
=======================  ==========================================
Die area                 At most 30,000 um2 (aim 29,000 um2)
Width over height        1.4 to 1.6
=======================  ==========================================

The same routed layout is signed off twice.

=========================  ==================================================
Configuration              Limits and constraints
=========================  ==================================================
``hazelton_nr_d``          Revision D's limits at 1.25 GHz, ``hazelton_nr_c_func.sdc``
``hazelton_nr_d_1125``     Revision D's limits at 1.125 GHz, ``hazelton_nr_func.sdc``
=========================  ==================================================

Every other limit and target of sections 1 to 16 holds for revision D,
but for the outline of section 9.1.

17.2 Outline
------------

The setup gives the die area and the ratio of width to height. The core
takes the whole number of 0.54 um rows that fits the height of that ratio
less the 2.16 um margins, then the whole number of sites that keeps the die
within the area, so the ratio comes out slightly above the one given::

    core rows  = floor((sqrt(area / ratio) - 2 x 2.16) / 0.54)
    core sites = floor((area / die height - 2 x 2.16) / 0.054)

Three outlines were laid out with release 3.0's netlist through global
route, at 800 ps with scan flops, clock gates, OCV and uncertainty in, and
judged by the overflow, the routing demand around the window and lanes
(``make congestion``, whose ratios compare layouts and are not track use)
and the worst slack at SS. The table gives the results (run record
revision-d, section 3).

===================  ============  ============  ============
Figure               30,000 / 1.5  29,000 / 1.5  29,000 / 1.4
===================  ============  ============  ============
Die (um)             212.65 x      208.93 x      201.85 x
                     140.94        138.78        143.64
Core (um)            208.49 x      204.61 x      197.53 x
                     136.62        134.46        139.32
Band between rows    about 48.6    about 46.5    about 51.3
(um, less halos)
Starting             59.4%         61.4%         61.4%
utilization
Overflow at the end  0             0             0
of global route
Window and lanes     124.7%        130.9%        126.3%
demand, mean
Worst slack, placed  +8.2 ps       +1.2 ps       +4.5 ps
Worst slack, global  +10.5 ps      +10.1 ps      +17.9 ps
route
===================  ============  ============  ============

The outline of 29,000 um2 at a ratio of 1.4 is chosen: it meets the aim,
its taller band gives the window and lanes less demand than the 1.5 ratio
at the same area, and it had the best slack after global route. Revision D's
die is 201.852 x 143.64 um (28,994 um2, ratio 1.405), with a core of
197.532 x 139.32 um. The gated netlist starts at 59.3% of this core
(cells and macros, each flop at the area of its scan flop), which is
revision D's specified starting utilization: the utilization check holds a
netlist to it within 0.5 points, and the floorplan stops outside 3 points
of it. Routed, the logic and macros take 61.9% of the core, and the logic
alone 53.9% of the core less the macros and their halos.

17.3 Macros
-----------

The core is 197.5 um wide. A row holds at most six macros with channels of
at least 15 um (6 x 16.72 + 5 x 15 = 175.3 um, and seven need 207.0 um),
and a column of three macros with their halos (134 um) would leave no
channel at a core height of 139.3 um, so the ten macros stay in two rows
on the north and south core edges, six and four. The data flow sets the
halves: the search macros lie in the west half, beside the window, lanes
and input, with their pins facing east, and the detail macros in the east
half, beside the merge and the output at the east edge, with their pins
facing west. The south row uses the inner two places of each half, so that
the southwest corner stays free for the clock root, the southeast corner
for the output logic. The free width of the north row is shared among five
equal channels of 19.4 um, the middle one on the centre line, and the south
macros take the places under the inner north channels, so the 34 scan and
reset pins (15.8 um at the middle of the south edge) face the middle south
channel, 19.4 um between the macros. The north row sits on the M4 track just below the
core edge, because the macro pins lie on M4 tracks only at a whole number
of M4 pitches.

17.4 Grid, clock tree and spares
--------------------------------

The power grid keeps its layers, widths and pitches (section 9.4) and is
drawn over the new core. The clock tree keeps its aims of section 16.7.

The spare groups are derived from the outline and the placed macros: a
grid of eight columns and three rows over the band, and one group for every
20 um of each free span of a macro row at a quarter and three quarters of
the row height, placed and fixed with the floorplan. The configuration,
control, output and detail-row logic get nine more groups (three, two, two
and two), 6 um apart along x at the median of each unit's registers. These
are added after the timing-driven global placement and fixed before
detailed placement, because in the smaller core the placer moves those
units by tens of microns from one netlist to the next: with the groups at
fixed fractions of the core, the output registers lay 20 um from any group
(spare check, density). Revision D has 57 groups, as release 3.0, with the
kinds of section 15. The floorplan and the global placement write the plan
as placed, and the spare check reads it.

17.5 Clock gates of revision D
------------------------------

Release 3.0's synthesis with power priced inferred 369 clock gates on 5,014
register bits that load under an enable. Revision D builds gates of the
project's kind on those groups instead (``hnr_clock_gate``, with
``scan_en`` and the reset term). Each load condition is folded into its
group's own gate, fed by the clock that fed the group's earlier gate, so no
gate hangs in series under another, and the registers load without a hold
multiplexer. Where the condition is known a cycle ahead, the enable is
registered beside the gate, as for the stage gates of section 6. A
register that has a reset value gets it through the frame clear or the
reset term, which open its gate in the same cycle. Data registers without a
reset may load unknown values while the reset opens their gates, and none
is read before a valid load. The gated groups are listed below.

========  ==============================  ======  ==================================
Unit      Registers (bits)                Gates   Enable
========  ==============================  ======  ==================================
Search    Entry words (1,920)             8       Registered from the second return
                                                  stage, a gate per stream and entry
Search    Collect samples (240)           20      Registered from the push, a gate
                                                  per stream and sample position
Search    Completed words and locations   4       The collect gate of each stream,
          (284)                                   now opened only on the last push
                                                  of a group, registered
Search    Write locations (88)            8       Registered from the next read
                                                  grant and the tail entry
Search    Group position and allocation   4       Registered next read grant, or the
          count (88)                              frame clear
Both      Macro read data (600)           0       The wrapper's read gate was
                                                  already exact but for the reset;
                                                  its hold multiplexer is removed
Detail    Feeder entries (492)            9       Registered from the second return
                                                  stage, a gate per feeder and entry
Detail    Fine and correction collect     9       Same cycle: the blend's result
          slots (112)                             valid, its tag and the slot count
Detail    Fine and correction pending     2       Same cycle: the word completes
          words (114)
Detail    Written words and write         4       Registered from the next pending
          pointers (120)                          word and its pair
Detail    Fine, upper and lower read      8       Registered from the next read
          registers, upper start (240)            grant or lower step and the pair
Control   Row, column, size, coarse and   9       Same cycle: the slot choice or
          cursor counters (156)                   release that steps the group, or
                                                  the frame clear; the coarse row
                                                  and release delay gates from
                                                  registers only
Control   Coarse queue samples (96)       8       Same cycle: a reduce result
                                                  written at the queue tail
Input     Pixel and column registers      1       Same cycle: a pixel taken or
          (46)                                    filled
Input     Rows left (14)                  1       Same cycle: a frame start or a row
                                                  done
Window    Newest column samples and sums  4       Same cycle: the stream's push,
          (200)                                   except at an edge column
========  ==============================  ======  ==================================

A condition that is known only in its own cycle reaches the gate's latch
earlier than it reached the hold multiplexer, by the latch's setup and the
gate's earlier clock, about 100 to 200 ps (section 16.3). Such a gate is
kept only where placed and routed timing at SS, with OCV and uncertainty,
shows its enable path met. The groups below keep their hold multiplexers.

==================================  ============================================
Registers (bits)                    Reason
==================================  ============================================
Search pop and write counts (16)    4 bits a condition, stepped by the slot
                                    choice of the same cycle
Detail lower reader count and       A gate would cost about what the
feeder counts (23)                  multiplexers do
Detail pointer address fields (70)  They step only when the macro index wraps
Control drain count (6)             Loads in every running cycle
Input configuration and pass words  No measurable power; the pass word depends
(35)                                on the release choice of the same cycle
Output word (16)                    Loads on out_ready of the same cycle, which
                                    is high at every measured load, so its gate
                                    already matches
Reduce history column (32)          Skips only edge pushes (6 of 262 a row); a
                                    trial gate and its enable flops cost more
                                    than they saved
Configuration fields and settings   No measurable power
(51)
==================================  ============================================

Every new gate has a rule in the testbench's gating check: its enable may
be high only in a cycle in which the old load condition of its registers
holds, but for the reset cycle and the one after it. A copy of the RTL with
one new gate's enable forced high fails that rule.

17.6 Power targets
------------------

Full-load standard-cell power at TT is at most 30.7 mW at 1.25 GHz (the
24.55 pJ a cycle of release 2.0), measured with the testbench's workload
at 800 ps. Idle is at most 15% of full load, with an aim of 5%. The
half-load ratio is reported against 60% and against the bound of
section 12.2 (63.4% + 0.366 x idle).

18. Revision E
==============

Revision E is a derivative of release 4.0, released as 5.0, with ten
``fakeram_256x128`` macros (256 words of 128 bits, 16.72 x 84 um, 267
signal pins on one 84 um edge, on M4) in place of the ten
``fakeram_256x64``. It takes stripes of up to 1,040 raw columns, so that a
frame of 4,000 columns needs four stripes instead of nine. The ports
(names, edges, order and layers), the clock pin corner, the 5 x 1 window,
the arithmetic, the clock gating and the 1.25 GHz grade are those of
release 4.0. Revision E returns to the starting utilization of 53% of
section 9.1, because the departure of section 17.1 was revision D's purpose
and not this derivative's. Sections 1 to 17 hold for revision E except
where this section replaces them.

18.1 Function
-------------

The stripe width register takes min(value, 1,040), rounded down to a
multiple of 4, then at least 16. Its reset value stays 512, so a stream
whose ``WIDTH`` values are all at most 512 gives release 4.0's output bit
for bit, and a stream that writes a larger value can differ only in the
frames that use that value. Every other rule of Hazelton-NR interface
holds. The model takes the largest width as a parameter, 512 for releases
1.0 to 4.0 and 1,040 for revision E, and release 4.0's cases whose widths
are all at most 512 must pass on revision E's RTL.

A stripe of 1,040 columns has 520 samples in a fine plane row, which fill
52 words at ten samples a word. With the 5 x 1 window (HALF 3, section 8),
the two busy rows of a four-row period of such a stripe take 1,040 + 520 +
12 slots each and the other two 1,040 + 6, so the period takes 5,236 slots
for 4,160 pixels, or 1,259 cycles per 1,000 pixels, within the limit of
1,270.

18.2 Stripe overlap
-------------------

An output sample depends on the G0 samples of its plane within a reach of
columns to either side, set by the arithmetic of Hazelton-NR interface,
section 4. The table gives the reach of each step in fine plane columns for
the 5 x 1 window. Coarse column *n* stands at fine column 2\ *n*.

================  ======  ========================================================
Step              Reach   Source of the reach
================  ======  ========================================================
Fine engine       3       Patch 1 and offsets 2 fine columns
Expansion         1       Coarse columns q >> 1 and (q+1) >> 1 of fine column q
                          stand at fine columns q - 1 to q + 1
Coarse engine     6       Patch 1 and offsets 2 coarse columns
Reduce filter     2       Coarse column n reads fine columns 2n - 2 to 2n + 2
================  ======  ========================================================

The coarse correction of an output sample therefore reaches 1 + 6 + 2 = 9
fine plane columns and its fine result 3, so an output sample depends on
G0 nine plane columns, or 18 raw columns, to either side. Odd plane columns
reach the full nine, because their expansion reads two coarse columns, and
even ones reach eight.

A stripe replicates its edge columns where the frame has more samples, so
the outputs within 18 raw columns of an inner stripe edge differ from those
of the whole frame. Neighbouring stripes therefore overlap by 36 raw
columns, and each keeps all its outputs but the 18 columns at each inner
edge. N stripes of width S cover::

    N x S - 36 (N - 1) raw columns

A frame of 4,000 columns thus takes four stripes of 1,040 (4,052 columns)
or nine of 512, since eight cover only 3,844. A stripe must start at a raw
column that is a multiple of 4, so that its planes keep the frame's Bayer
phase and its coarse columns fall on the frame's even plane columns.

The model check ``make stripe-check`` runs a frame of about 2,000 raw
columns through the model as one stripe and as overlapping stripes of at
most 1,040 columns that keep all but 18 columns at each inner edge. The
kept outputs must equal those of the single stripe, and an overlap of 32
columns fails the check.

18.3 Search store
-----------------

Samples are packed ten to a word in bits 119:0, and bits 127:120 are
written as zero. A fine plane row of 520 samples takes 52 words and a
coarse plane row of 260 samples 26 words, the word counts of release 4.0's
512-column stripe at five a word. The bank mapping of section 5.2 (word *L*
in macro *L* mod 5 at address *L* div 5, highest address 249) and the read
groups are therefore unchanged, and 1,248 of the 1,280 words are used. A
word now serves ten pushes, so each macro takes half as many accesses per
pixel.

Each of the four streams (fine A, fine B, coarse A and coarse B) has the
registers below.

==================  ================================  ======  ================
Registers           Revision E                        Bits    Release 4.0 bits
==================  ================================  ======  ================
Prefetch entries    2 entries of 4 words x 120 bits   960     480
Collect registers   10 samples x 12 bits              120     60
Write buffer        1 word of 120 bits                120     60
==================  ================================  ======  ================

The prefetch depth stays 2, one entry being pushed from while the other is
fetched ahead. A read group returns 4 cycles after its request and a word
now lasts ten pushes, so one entry ahead covers the latency with more room
than in release 4.0.

18.4 Detail store
-----------------

Each plane pair has a fine ring with its results in raw column order, ten
samples a word, and a correction ring with the corrections of its two
planes interleaved. Every row starts on a fresh word, and ring word *k*
sits in macro *k* mod 5, as in release 4.0.

Coarse corrections are packed eight to a word in bits 103:0, not nine.
With eight, a correction's word is its raw column divided by 16 and its
position in the word comes from column bits 3:2 and 0, a bit selection as
in release 4.0. Nine would need a divide-by-nine position counter on the
merge's ready path. Eight costs 65 words per correction row of a plane pair
at 1,040 columns, against 58 at nine, and the ring still holds the row with
a margin.

The rings of one plane pair are sized below for a 1,040-column stripe. In
release 4.0 a 512-column pair row took 103 fine words at five a word and 64
correction words at four.

=============  ==========  ======  ======  ======  ================  ================
Ring           Addresses   Words   Row,    Rows    Margin, words     Release 4.0
               x macros            words   held                      margin, words
=============  ==========  ======  ======  ======  ================  ================
Fine results   112 x 5     560     104     5       40 (400 samples)  45 (225 samples)
Corrections    16 x 5      80      65      1       15 (120 samples)  16 (64 samples)
=============  ==========  ======  ======  ======  ================  ================

The fine margin holds the merge lag, and the correction margin the samples
of section 5.1 beyond one row. Each detail macro uses all its 256 addresses
(2 x 112 + 2 x 16), 1,280 words in all, of which the rows of a
1,040-column stripe use 2 x (520 + 65) = 1,170 at once. The ring-overwrite
and read-after-write assertions of the detail store check these margins in
every bench run at 1,040 columns.

The merge reads the store through three feeders, listed below.

==================  ======  ======  ================
Feeder              Depth   Bits    Release 4.0 bits
==================  ======  ======  ================
Fine                3       120     60
Upper correction    3       104     52
Lower correction    3       104     52
==================  ======  ======  ================

A correction feeder needs the head word and the following word where the
expansion crosses a word boundary, and one more entry in flight for the read
latency, so the depth stays 3.

18.5 Counters and size
----------------------

Column counters and compares grow by one bit, as the table gives.

================================  ============  ============
Counter                           Release 4.0   Revision E
================================  ============  ============
Raw column                        10 bits       11 bits
Plane column                      9 bits        10 bits
Position in a word                0 to 4        0 to 9
Release delay, 14 x width + lag   13 bits       14 bits
================================  ============  ============

The wider stores add about 2,900 register bits to release 4.0's gate list
(1,920 in the search entries, 480 in the collect registers and write
buffers, 492 in the detail feeders). Synthesis is expected at about 55,000
cells.

18.6 Outline
------------

The outline was chosen from three trial layouts at 53% starting
utilization and ratios of 1.4, 1.5 and 1.6, taken through the clock tree
and global route and judged by overflow, the demand map over the macro row
and around the window and lanes, placed and post-tree slack at SS at 800
ps, insertion and skew, and full-load power (run record revision-e, section
2). The ratio of 1.4 gave the least power and the stream pins the most room
below the macro row. The table gives the outline as fixed in the flow's
setup.

=====================================  ==============================
Quantity                               Revision E
=====================================  ==============================
Die                                    264.924 x 188.46 um, 49,928 um2
Width to height                        1.406
Core, 2.16 um margins                  260.604 x 184.14 um
Cells at the floorplan, scan flops     11,368 um2
Macros, 10 x 16.72 x 84 um             14,045 um2
Starting utilization                   53.0%
Placement density                      0.80
=====================================  ==============================

The die is 1,168 sites wider than release 4.0's, a whole number of 0.096
um, so that the centre of the south edge falls on the same place between
M5 tracks and the south pins keep release 4.0's offsets from it. The
logic fills the band under the macro row at about half its area, and the
placer is held to a density of 0.80, above release 4.0's 0.72, so that it
stays compact: at global route this cut the full-load estimate by 0.36 mW.
The utilization check holds the netlist to 53% within 0.5 points, and the
floorplan stops outside 50% to 56%.

18.7 Macros, channels and pins
------------------------------

Two macro rows would need 168 um of height, which leaves no band between
them, so the ten macros stand in one row on the north core edge, on the M4
track below it. The search macros take the west half and the detail macros
the east half, as the data flow runs. A row of ten with a 15 um channel on
each pin edge needs 317 um, more than the core's width, so the macros are
paired with their pin edges facing a shared channel, and neighbouring pairs
stand back to back, a halo each apart. The pairs from west to east are
search banks 0 and 1, 2 and 3, search bank 4 and detail bank 0, and detail
banks 1 and 2, 3 and 4. The ten macros and the 2 um halos between pairs
take 183.2 um, and the five channels share the rest of the core's width,
15.48 um each.

The 534 signal pins of a pair, 0.288 um apart on M4, need about 15 um of
M5 and M7 tracks at full use to run south. The buses may therefore cross
the macros on M5 to M7, which the macro's LEF leaves open, and a channel
is sized for pin escape and the read and write registers, not for the whole
bus. A soft blockage keeps global placement out of each channel.

Each macro's clock pin sits at the north end of its pin edge, on the core
edge. Its wrapper's clock gate is fixed before placement in the first row
under the macro, in front of the pin edge, about 87 um from the pin and
within the reach of section 16.6.

The logic lies in the band of 98 um below the row. The stream pins stay
centred on the west and east edges, where only the top three pins of each
group stand beside an end macro's halo, the scan and reset pins in the
middle of the south edge, and ``clk`` 6.48 um from its southwest corner.
The power grid keeps the layers, widths and pitches of section 9.4 over
the new core.

18.8 Clock tree
---------------

The farthest macro clock pins are at the northeast corner, about 440 um
from the clock pin by Manhattan distance, against about 345 um in release
4.0. The trunk runs from the root buffer at the southwest pin to a tap at
the centre of the box that holds every clock gate and flop, so that the
balanced tree below it reaches the farthest sinks over equal distances. The
tree keeps the aims and limits below, judged by ``make metrics`` as the
latest sink at SS.

==============================  ========  ======================
Quantity                        Aim       Limit
==============================  ========  ======================
Insertion delay, SS             300 ps    350 ps
Skew, SS                        60 ps     80 ps
Macro gate to macro clock pin             100 um (section 16.6)
==============================  ========  ======================

18.9 Spare cells
----------------

The spare groups keep the kinds of section 15.1. The band under the macro
row gets a grid of groups about 28 um apart, and each channel gets groups
at a quarter and three quarters of the row's height; the configuration,
control, output and detail-row logic get more groups at the median of their
registers after global placement. They must meet the floors of section
15.2, spares of at least 1% of the area of the other cells and no standard
cell farther than 25 um from a group centre.

18.10 Power targets
-------------------

Full-load standard-cell power at TT is at most 30.7 mW at 1.25 GHz (the
24.55 pJ a cycle of section 16.7), measured on the workload of 1,040-column
frames at 800 ps. It is first measured on the trial at 53%, before the
outline is fixed, because release 4.0 met the aim by only 0.601 mW and this
die is about 68% larger. Idle is at most 15% of full load, with an aim of
5%. With 4,160 pixels in 5,236 slots (section 18.1), the half-load bound of
section 12.2 becomes::

    0.629 + 0.371 x i

and the half-load ratio is reported against 60% and against this bound.
The 2-of-5 figure, with 0.4 pixel per cycle, has the floor 0.503 + 0.497 x
*i*.

18.11 Limits and configurations
-------------------------------

Two locked limits files carry revision E, and two configurations sign off
the same routed layout from ``build/hazelton_nr_e/``, as listed below.

========================  ==================================  ========  ==============  ===========
Configuration             Locked limits                       Period    Ports in / out  Macro power
========================  ==================================  ========  ==============  ===========
``hazelton_nr_e``         ``hazelton_nr_e.limits.toml``       800 ps    320 / 360 ps    3.34 mW
``hazelton_nr_e_1125``    ``hazelton_nr_e_1125.limits.toml``  889 ps    355 / 400 ps    3.0 mW
========================  ==================================  ========  ==============  ===========

The macro power is twice the 64-bit macro's, because an access of 128 bits
drives twice the bit lines, and the halved access rate is not relied on.
Both files hold the goals below.

====================  ============================================
Goal                  Limit
====================  ============================================
Die area              At most 52,000 um2
Width over height     1.4 to 1.6
Throughput            At most 1,270 cycles per 1,000 pixels,
                      steady rows of a 1,040-column frame
Cells                 At most 110,000
====================  ============================================

The release 1.3 testbench stays locked and serves revision E through its
own folder of cases, ``tests/cases/e/``, which it reads with
``+cases=tests/cases/e/``. Its cases at 1,040 columns must fit the
testbench's 65,536 words a segment and its progress limit of 20,000 cycles.
