.. ===========================================================================
.. verification.rst    Testbench runs and their vectors
.. ===========================================================================

==========================
Hazelton-NR verification
==========================

Since release 2.0 the source holds release 1.3's function, and the four
files of release 1.3's testbench (``hazelton_nr_tb.sv``,
``power_window.sv``, ``scan_shift_tb.sv`` and ``reset_xcheck_tb.sv``) are
locked. The make targets of releases 1.1 to 1.3 named below (``eco1-*``,
``spares-*``, ``eco2-*``) exist at commit 2a97655, whose ``make signoff``
``make releases`` runs.

1. Testbench
============

The testbench ``hazelton_nr_tb`` drives Hazelton-NR through its ports alone
and compares every output word, with its ``out_pkt``, ``out_sof`` and
``out_eol`` bits, in order with the words that the NumPy model expects. It
holds no arithmetic of its own. A run passes when every expected word has
arrived and matched, no further word is offered for 300 cycles, and no
protocol check has failed. Its last line is then ``BENCH PASS``, and any
failure ends the run with ``BENCH FAIL`` and the reason. The first eight
mismatches are printed with their word index (``+show=N`` prints *N*).

The clock period is taken from ``+period_ns`` (0.889 ns by default). Inputs
change 0.2 periods after the rising edge and the ports are sampled 0.3
periods after it, so no value changes near an edge. Each run starts with
``rst_n`` low for nine edges, and nothing is judged until that reset has
reached the ports, because a gate-level run starts from a random state.

The checks made in every run are listed below.

==========================  ====================================================
Check                       Failure
==========================  ====================================================
Output word                 Data, ``out_sof``, ``out_eol`` or ``out_pkt``
                            differs from the expected word
Output count                A word after the last expected one, or
                            ``out_valid`` high in the 300 cycles after it
Output hold                 ``out_valid`` falls or the word changes before
                            ``out_ready`` takes it
Reset window                A transfer at any edge from *k* + 2 to *j* + 2,
                            with *k* the first edge that sees ``rst_n`` low
                            and *j* the first that sees it high again
Unknown values              ``in_ready`` or ``out_valid`` unknown after
                            reset, or an unknown bit in a transferred word
Watchdog                    20,000 cycles without a transfer, outside the
                            stalls that the testbench itself imposes
Steady ports                An output port changes between its sample at
                            0.3 and at 0.98 of the period, where only
                            ``rst_n`` moves
Back-to-back words          A word marked as a burst in the events, and the
                            three after it, not accepted in consecutive
                            cycles
Vectors                     A missing or empty vector file, an unknown run
==========================  ====================================================

Sign-off runs the testbench in two states and without the RTL's
assertions. ``make bench-rtl`` therefore runs the same twelve runs, as
``design.json`` lists them, on the RTL in the simulator's four-state mode,
with the RTL's assertions compiled in and with the gating checks of
``tb/gating_check.sv`` bound to the design, and then the scan mode run
described below. ``make ci`` runs it, and the thirteen runs take about a
minute. A run passes when the simulator exits with 0,
the testbench prints ``BENCH PASS`` and every gated unit below has printed
its summary without a failure. A missing RTL folder, a crash or a missing
summary fails the run. ``BENCH_RTL_DIR`` names a copy of the RTL to run
instead.

The gating check fails when a gate is enabled at an edge at which the
data that its registers capture is not valid. The edge of the core reset
and the one after it are exempt, because every enable is forced on in
reset and its registered copies hold that for one more cycle. The gates
checked are listed below.

===============  =====  ====================================================
Unit             Gates  Valid data at the gate
===============  =====  ====================================================
Window           13     A column push of the gate's stream, an engine push,
                        and the valid of each later stage and of the six
                        stages of the center delay line
Lane (each)      6      ``in_valid`` and the valid of each earlier stage
Reduce           5      Input column, history of each context, sample and
                        output stages
Blend            11     ``in_valid`` and the valid of each earlier stage
Merge            3      Slot, sample and sum valids
Macro wrapper    1      A read at the macro pins in the cycle before
(each)
Search rows      44     Entries: a return of the stream into the entry;
                        collect samples: a push at the gate's position;
                        completed words: the last push of a group; group
                        and location gates: a read grant of the stream (at
                        the tail entry), or the frame clear
Detail rows      34     Feeder entries: a return into the entry; collect
                        slots and pending words: a result taken or a word
                        complete; writers and readers: a grant or step of
                        the gate's pair, or the frame clear
Control          17     The frame enable and the old load condition of
                        each counter group, and a reduce result at each
                        queue entry
Input            2      A pixel taken or filled; a frame start or a row
                        done
Window newest    4      A push of the gate's stream, not at an edge column
===============  =====  ====================================================

The gates of the last five rows came with revision D (specification,
section 17.5). Their registers load without a hold multiplexer, so each
rule's valid is the load condition that the register had in release 3.0.
``make bench-bad`` forces the search store's entry gates open in a copy of
the RTL and passes only when the gating check fails there (71,302 failures
in 73,104 loads of the workload run). The other frame gates (the wrappers'
request registers, the slot flags of the merge and the detail words ahead
of it), the configuration tables and the output unit are not checked.
Every gate check above kept its meaning in revisions B to D, and none was
removed.

The branch gates of revision B (specification, section 6.2) are checked by
``tb/branch_check.sv``, which ``make bench-rtl`` binds as well. At every
edge of the free clock at which a branch gate is closed, each item of its
unit must be quiet: the core reset and ``frame_clear`` are low, no gate
under the branch is enabled, and every valid, grant, request and enable
register under it and the inputs that would load it are zero, so that no
register under a closed branch would change if it were clocked. Each
branch prints a summary with the number of closed edges, and a run fails
on a missing summary or a failure. With the window's copy of the frame
enable lacking its reset term, the check failed in every run (window items
0, 3 and 5). The output's entries gate needs no check, since its enable is
the OR of the entry enables' terms.

===============  =====  ====================================================
Branch           Items  Quiet while closed
===============  =====  ====================================================
Reduce           8      Reset, input valid, valid and enable registers
Window           11     Reset, column valids and enables, shift, index and
                        delay-line valids and enables
Lane (each)      4      Reset, ``engine_valid``, valid and enable registers
Blend            4      Reset, ``in_valid``, valid and enable registers
Merge            11     Reset, release valids, slot, sample and sum valids
                        and enables, ``pix_write``
Search rows      64     Reset, clear, push valids, next and present grants,
                        return valids, entry, select, collect and column
                        enables, pending writes, stream, group and location
                        gate copies, and each macro wrapper's request,
                        access and read flags
Detail rows      50     Reset, clear, running, result valid, pending
                        writes, read grants, return valids, reader and
                        writer gate copies of each pair, feeder enables,
                        merge gate copy, and each macro wrapper's flags
Control          2      Reset and ``reduce_valid`` (queue gate under the
                        frame gate)
===============  =====  ====================================================

The output buffer's depth is the sum of the credit path's latencies in
``hnr_pkg`` (specification, section 16.6). ``tb/credit_check.sv``, which
``make bench-rtl`` binds as well, holds the first of them: a credit that a
release takes must become a merge write exactly ``RELEASE_LATENCY`` cycles
later, unless a reset falls in between. Each run prints the latency, the
depth, the number of releases and the failures, and fails on a missing
line or a failure. With ``RELEASE_LATENCY`` set to 4 the check failed
9,106 times in the workload run, whose figure rose to 1,329 cycles per
1,000 pixels with the depth of 8 that followed.

The mutant runs of sign-off simulate a netlist to which these checks
cannot bind. A second testbench checks two of the gating rules in those
runs, at the clock gate and macro cells (section 5).

Every assertion of the RTL rests while ``scan_en`` is high, because every
gated register then loads on each edge, and the function is not defined in
``shift``. ``make bench-rtl`` ends with a thirteenth run,
``tb/scan_mode_tb.sv``, which checks that the block returns to function
after shift. It runs case ``reset_3`` of revision E (a 32 x 20 frame with
all tables and an 8-word pass-through packet) with random ``out_ready``,
raises ``scan_en`` in mid-frame (790 of 853 words in, 64 of 649 out) and
clocks 400 edges at 10 ns with random functional and scan inputs. ``rst_n``
falls for the last three of those edges and one edge after ``scan_en``
falls, four edges in all, and the same case then runs again from its first
word, with every output word compared. The run takes about a second. It
passes when the simulator exits with 0, its log holds no ``ERROR`` line
and it ends with ``SCAN MODE PASS``. A timeout, a missing case file, an
unknown, missing or extra output word, or a transfer in reset fails it.

On the RTL whose assertions rested in reset alone, the run failed with
1,682 assertion failures from the third edge with ``scan_en`` high, in nine
assertions of the macro wrapper, the search store and the detail store.
Its limits are these:

* The assertions of ``hnr_control``, ``hnr_input`` and ``hnr_output`` did
  not fire in that run, so it does not show that they needed the change.
* The testbench cannot see an assertion fail, because the design's
  assertions have no action blocks, so its last line stays
  ``SCAN MODE PASS`` and only the simulator's exit and ``ERROR`` lines fail
  the run.
* Resets of two and three edges after shift also passed in a trial, so the
  run does not show the four-edge minimum.
* It runs one case at one seed. A sweep of 32 runs (seeds 1 to 8, 1 to 500
  output words before shift, resets of 4 to 10 edges, 0.8 ns) passed, and
  is not part of ``make bench-rtl``.
* It starts from the simulator's four-state start. It is not in
  ``design.json``, so sign-off's Verilator bench does not run it.

2. Vectors
==========

``model/gen_cases.py`` builds the input words of each run, passes them
through the model and writes both to a folder of cases. The files are
generated and are not edited by hand. Revision E's runs stand in
``tests/cases/e/`` and are written by ``python3 model/gen_cases.py``; the
runs of releases 1.0 to 4.0 stand in ``tests/cases/`` and are written,
byte for byte as committed, by ``python3 model/gen_cases.py --max-width
512``. The testbench reads revision E's folder with
``+cases=tests/cases/e/``.

Each word is one hexadecimal line of 19 bits, ``{pkt, sof, eol, data[15:0]}``.
A run has one segment, and the reset run has nine, separated by resets.
Segment *n* of run NAME consists of three files.

====================  ========================================================
File                  Contents
====================  ========================================================
NAME_n_in.hex         Input words in stream order
NAME_n_out.hex        Expected output words in stream order
NAME_n_events.hex     Timing events, each tied to the acceptance of an input
                      word: ``out_ready`` stalls, input gaps, resets with the
                      handshake state in which they are asserted, the
                      measuring windows, and the words that must be
                      accepted back to back
====================  ========================================================

3. Runs
=======

The runs are selected by ``+test=NAME``, and the random run also takes
``+seed=N`` for its valid and ready pattern. The sizes are the words of the
input and of the expected output.

=========  ============  =================================================  ==================
Run        Words         Traffic and checks                                 Covers
=========  ============  =================================================  ==================
workload   15,564 in,    Full load on a 512 x 30 frame. Prints the cycles   DR-8
           15,360 out    per 1,000 pixels over raw rows 14 to 29, the
                         flush cycles and the power window
idle       268 in,       A 16 x 4 frame, then 3,000 cycles with no valid    DR-3
           64 out        input, in which ``out_valid`` stays low and the
                         output word holds
half       11,468 in,    ``in_valid`` every other cycle on a 512 x 22       DR-3
           11,264 out    frame, with its power window
quarter    11,468 in,    ``in_valid`` on 2 of every 5 cycles on a 512 x 22  DR-3
           11,264 out    frame, with its power window
random     4,578 in,     Random valid and ready in bursts over nine frames  DR-6,
           4,147 out     of 16 to 64 columns, with packets between them,    section 3.1
                         then three frames cored by random threshold words
packets    14,736 in,    Every configuration field, partial and long        Case 2 of the
           13,848 out    payloads, unknown fields, headers alone, and a     second review,
                         300-word pass-through packet while ``out_ready``   section 3.1
                         is low for 3,000 cycles, then the coring cases
borders    14,364 in,    Widths 16, 20, 64 and 512, heights 2 to 128, flat  DR-4, DR-7
           13,672 out    and speckled 4095 fields with W = 1, 2, 9 and 18,
                         noise entry 15 alone large
malformed  15,591 in,    Every case of Hazelton-NR interface, section 5,    DR-2, cases 3, 4
           15,878 out    frames of 8 rows at 512 columns ended by height    and 5 of the
                         and by ``in_sof``, a frame cut after 100 pixels    second review
                         of a row, and early ends by words in consecutive
                         cycles
reset      17,031 in,    Nine segments separated by resets of four          DR-1, DR-5, case 1
           15,789 out    cycles (five when idle). The resets come with      of the second
                         both ports transferring, while idle, with input    review,
                         waiting and output held in the flush, in a gap of  section 3.1
                         a packet, with a pixel in the first cycle, in a
                         frame at *t* = 15 and between a threshold header
                         and its payload. Each segment is offered during
                         the reset before it. Width, strength and the
                         coring threshold return to their reset values
strength0  4,790 in,     Strength 0 from reset and written as 0 and as      Hazelton-NR
           4,576 out     0x20, with any table contents. The output equals   interface,
                         the input                                          section 3.3
drain      5,324 in,     One 256 x 20 frame and then no traffic.            DR-2, DR-6
           5,120 out     ``out_ready`` low for 12,000 cycles from the
                         frame start, 3,000 mid-frame and 3,000 in the
                         flush
=========  ============  =================================================  ==================

Words output before a reset are checked against the segment as a prefix,
because output latency is not specified. The last segment of the reset run
is checked in full.

3.1 Coring cases
----------------

Release 1.1 adds the coring threshold *t* of Hazelton-NR interface,
sections 3.3 and 4.3. Its cases extend the packets, random and reset runs.
Each extended stream starts with the input and expected words of release
1.0, so every check of release 1.0 is kept. The workload and the other
runs write no field 0x04, run at *t* = 0 and are unchanged. The cases are
listed below in stream order.

=======  ==================================================  =====================
Run      Case                                                Expected outcome
=======  ==================================================  =====================
packets  *t* = 1, 7 and 15, each on a uniform noise frame    Corrections from -t
         and on a smooth ripple frame (32 x 24, strength     to t are 0
         16)
packets  Threshold packet right after the last row of a      Taken after the
         frame, which the block accepts only after the       flush, the frame
         flush                                               keeps its *t*
packets  Threshold packet (15) in the tenth row of a frame   The ended frame keeps
         of height 24, with a pass-through threshold packet  *t* = 1, the next
         behind it, the four words accepted back to back     uses 15
packets  Header alone                                        *t* stays 15
packets  70 payload words, the first 0xA5F3, the others 12   *t* = 3
packets  0x0FF0, then threshold packets of targets 0x4F and  *t* = 0, the packets
         0x00                                                pass through
packets  Ramp frames of slopes 13, 14 and 15, each at        Ramps at *t* = 15 and
         *t* = 15, 8 and 0                                   8 differ from *t* = 0
random   Three frames after threshold words drawn from 16    *t* from bits 3:0
         random bits, under random valid and ready
reset    *t* = 15 written before the idle reset, then the    *t* = 0
         frames of segment 5
reset    Ramp of 32 rows at *t* = 15, reset in row 24 with   Cored words up to the
         both input handshake signals high                   reset
reset    Ramp with its tables and no threshold packet        *t* = 0
reset    Threshold header without ``in_eol``, reset before   0x000F passes through,
         its payload, then the word 0x000F with ``in_pkt``   the ramp is at *t* = 0
         and ``in_eol`` and a ramp
=======  ==================================================  =====================

A ramp frame is 32 x 16, with raw pixel (r, c) = 1000 + slope x (c >> 1),
strength 16, every noise entry 0 and ``WEIGHT[1][0]`` = 1, and every other
weight 0. Each coarse offset then weighs 1 and the fine level returns the
input (N0' = x), so *D* comes from the coarse ramp alone and is the same in
every row. The thresholds are written as 0xFFFF (*t* = 15 with bits 15:4
set), 0xFFF8 (*t* = 8) and 0x0010 (*t* = 0 with bits 3:0 clear). The
corrections of each slope and the output samples, of 512, that differ from
the same ramp at *t* = 0 are given below.

=====  ========================  ===============  ==============
Slope  D values                  Changed, t = 15  Changed, t = 8
=====  ========================  ===============  ==============
13     -15, -6, 0, 1, 7, 14      352              256
14     -16, -6, 0, 1, 8, 15      288              256
15     -18, -6, 0, 1, 8, 16      256              256
=====  ========================  ===============  ==============

The three slopes put *D* at -16, -15, 15 and 16. A compare that cores
\|D\| <= 14 instead of 15 changes 96 samples of slope 13 and 64 of slope 14,
and one that cores \|D\| <= 16 changes 96 of slope 14 and 64 of slope 15. An
unsigned compare cores nothing, and every ramp then gives its *t* = 0
output.

The reset cases use the ramp of slope 14. The ramp of segment 5 is reset
at pixel 16 of row 24, after 263 of its output words have been checked
against the cored model. In segment 7 the reset follows the acceptance of
the header at once, so the parser holds the field of a packet whose payload
never arrives. After it the word 0x000F is the header of a one-word packet
of target 0x00, and would set *t* = 15 if it were taken as that payload.

For each frame with *t* above 0 the generator prints how many coarse
corrections *D* of its four planes lie at -t-1, -t, t and t+1, and how
many lie within t. It fails in four cases:

- a frame of the packets run before the ramps misses one of the four
  values;
- a ramp at *t* = 15 gives the same output words as that ramp at *t* = 0;
- a threshold of 15 left over from before a reset would not change the
  expected words of segment 5, 6 or 8 of the reset run (first changed
  words 742, 0 and 1);
- the header of segment 7, kept across its reset, would not change the
  expected words of segment 8.

The ramp check was seen to fail with the *t* = 15 payloads replaced by
0x0010, and with a model whose configuration copy leaves out *t*. The last
check was seen to fail with the header of segment 7 given ``in_eol``. The
counts below were printed by the generator of eco/coring.patch
(``python3 model/gen_cases.py --search 5x1``, a command of that commit). Frames are numbered from 0
in each run, and in each segment of the reset run.

=============  =====  ===  ======  ====  ===  ====  =========
Run            Frame  t    -t-1    -t    t    t+1   Within t
=============  =====  ===  ======  ====  ===  ====  =========
packets        3      1    15      18    17   15    53 of 192
packets        4      1    2       8     9    2     42 of 192
packets        5      7    6       4     3    5     100 of 192
packets        6      7    1       2     1    2     69 of 192
packets        7      15   1       4     3    5     120 of 192
packets        8      15   8       3     3    1     144 of 192
packets        9      1    4       8     5    5     20 of 96
packets        10     15   4       3     1    2     100 of 192
packets        11     3    7       2     15   10    68 of 192
packets        13     15   0       16    0    0     128 of 128
packets        14     8    0       0     0    0     96 of 128
packets        16     15   16      0     16   0     112 of 128
packets        17     8    0       0     16   0     96 of 128
packets        19     15   0       0     0    16    96 of 128
packets        20     8    0       0     16   0     96 of 128
random         9      13   1       0     1    0     27 of 32
random         10     5    0       3     3    4     67 of 72
random         11     4    3       4     3    8     44 of 96
reset, seg. 5  3      15   32      0     32   0     224 of 256
=============  =====  ===  ======  ====  ===  ====  =========

Frames 3 to 8 are the threshold sweep, frame 9 is the frame ended by the
threshold packet, frame 10 follows the header alone and frame 11 the long
payload. Frame 12 of the packets run is at *t* = 0, and frames 13 to 21
are the ramps of slopes 13, 14 and 15 at *t* = 15, 8 and 0.

The cases of eco/coring.patch pass all twelve runs of ``make bench-rtl``
on the RTL of eco/coring.patch, in 30 to 38 s on 2 threads. The packets
run takes 42,327 cycles against 28,200 without the ramps. Their results on
the RTL of release 1.0 are given below. Every run without a checked frame
at *t* above 0 passes, and the runs with one fail on the words of the first
cored frame, so the cases see the change.

=================  ======  =================================================
Run                Result  First mismatch
=================  ======  =================================================
packets            FAIL    Output word 2005 (frame 3, *t* = 1, raw row 0,
                           column 4): 0xF11 against 0xF12
random, seed 1     FAIL    Output word 3373 (frame 9, *t* = 13, first word):
                           0xCEF against 0xCE6
random, seed 2     FAIL    As seed 1
reset              FAIL    Output word 1254 of segment 5 (first word of the
                           ramp at *t* = 15): 0x3F7 against 0x3E8
Other eight runs   PASS
=================  ======  =================================================

The packets run stops at 100 errors, before its ramps. With that limit
raised in a local copy of the testbench, release 1.0 mismatches exactly the
samples of the ramp table above (352, 256, 288, 256, 256 and 256 words at
*t* = 15 and 8) and no word of the ramps at *t* = 0. The same streams, with
expected words made by the model with *t* forced to 0, pass all twelve runs
on the RTL of release 1.0. The traffic, bursts and resets of the new cases
therefore need nothing of the RTL but coring.

Two faulty copies of the RTL of eco/coring.patch show that the reset cases
see a threshold or a packet state that survives a reset. A copy whose
``coring_q`` keeps its value through the core reset fails the reset run at
output word 1 of segment 6, and a copy whose input parser stays in its
own-packet state through reset loses the word 0x000F at output word 0 of
segment 8.

3.2 Cases of the wider threshold
--------------------------------

Release 1.3 takes *t* from bits 4:0 of the ``CORING`` payload (Hazelton-NR
interface, section 3.3). Its cases are part of eco/coring_range.patch,
which make applies after eco/coring.patch. Every case file whose ``CORING``
payloads keep bit 4 clear is byte-identical to release 1.1's. Four output
files change: random and reset, where release 1.1's payloads 0x2D34 and
0xFFFF now mean *t* = 20 and 31, and both packets files, whose existing
payloads 0xA5F3 and 0x0FF0 now mean 19 and 16 and which gain the frames
below. The ramps of section 3.1 are replaced in release 1.3's packets run,
since their payloads 0xFFFF, 0xFFF8 and 0x0010 would mean 31, 24 and 16.

=======  ==================================================  =====================
Run      Case                                                Checks
=======  ==================================================  =====================
packets  *t* = 15 (0xFFEF), 16 (0x8010), 17 (0xFFF1), 31     Corrections from -t
         (0xFFFF) and 0 (0xFFE0) in turn, each of 16, 17     to t are 0; bits
         and 31 on a noise frame and a smooth frame          15:5 ignored
packets  Ramp frames at *t* = 0 (0x0000, the reference),     D at -t-1, -t, t and
         15 (0xFFEF), 16 (0xFFF0), 17 (0xFFF1) and 31        t+1 in each ramp of
         (0xFFFF), each plane with its own slope at          15, 16, 17 and 31
         strength 8
packets  *t* from 15 to 16 and from 31 to 0 between frames   Both frames around
                                                             each change differ
random   Threshold words of 16 random bits, among them       *t* from bits 4:0
         0x2D34 (*t* = 20)
reset    0xFFFF (*t* = 31) before a reset                    *t* = 0 after it
=======  ==================================================  =====================

The generator fails unless each of 16, 17 and 31 has corrections at -t-1,
-t, t and t+1 in its frames and ramps, the ramps at 15 and at 16 each hold
four corrections at -16 and four at +16, a ramp runs at *t* = 0, and every
change of *t* alters both frames around it. Going from 15 to 16 changes 40
output samples of the ramps. It was seen to fail on five bad inputs.

On the RTL of both patches all twelve runs of ``make eco2-bench-rtl`` pass
in four states. On release 1.1's RTL the runs that set bit 4 fail and the
other eight pass. With the error limit raised in a local copy of the
testbench, release 1.1 mismatches the packets run in 5,229 words, exactly
where the model with bits 3:0 differs, including 312, 232 and 112 words of
the ramps at 16, 17 and 31, and no word of the ramps at 0 and 15.

=================  ======  =================================================
Run                Result  First mismatch on release 1.1's RTL
=================  ======  =================================================
packets            FAIL    Output word 7699 (the frame after 0xA5F3)
random, seed 1     FAIL    Output word 3761 (the frame at *t* = 20)
random, seed 2     FAIL    As seed 1
reset              FAIL    Output word 1280 (the frame after 0xFFFF)
Other eight runs   PASS
=================  ======  =================================================

A copy of the RTL with the threshold left at signed [4:0] reads *t* of 16
to 31 as negative and cores nothing there. It fails both random runs, the
packets run (every frame at 16, 17 and 31) and the reset run.

Known limits of these cases: each ramp correction occurs only near the row
ends, four times a frame at the same column; the ramps at 17 and 31 are
checked against the model, with no reference ramp at the same slopes in
the stream; all ramps run at strength 8; the random run's frame at *t* =
20 cores every correction; on release 1.1's RTL the packets run stops at
100 errors, before its ramps.

3.3 Runs of revision E
----------------------

Revision E takes stripes of up to 1,040 raw columns, so its runs carry the
same checks as release 4.0's at the wider limit. Random, packets,
strength0 and drain are release 4.0's runs with the same seeds, and their
files are equal to those of ``tests/cases/``. The runs that changed are
listed below.

=========  ===================================================================
Run        Traffic
=========  ===================================================================
workload   Full load on a 1,040 x 22 frame; the window holds raw rows 14 to
           21, two four-row periods
idle       A 1,040 x 2 frame, then the idle window
half       ``in_valid`` every other cycle on a 1,040 x 18 frame, one
           four-row period in the window
quarter    ``in_valid`` on 2 of every 5 cycles on the same frame
borders    Release 4.0's frames, then 1,040 x 4 and 1,036 x 4 frames after
           the 512-column frame, and back to 512 columns
malformed  Release 4.0's inputs, with its width of 1,000 replaced by 1,041,
           1,044, 2,047 and 0xFFFF, each on a two-row frame, and a return
           from 1,040 to 512 columns
reset      A new second segment: a 1,040 x 16 frame with a reset in raw row
           15 while all four handshake signals are high; the segment after
           it checks the reset width of 512 again
=========  ===================================================================

The largest segment has 23,084 input words and the largest expected output
23,174, under the testbench's 65,536. The longest stretch without a
transfer is 15,791 cycles, in the malformed run's two-row frames at 1,040
columns, under the watchdog's 20,000. Before the 44-column frame was
added to the borders run, the twelve runs took 615,457 cycles, against
392,711 for release 4.0's, and 24.2 s in Verilator in one measurement on a
shared machine (26.1 to 32.7 s in repeats). Sign-off's bench took 25.5 s
for the twelve runs with that frame (run so-e-6), under the 40 seconds that
it allows.

Release 4.0's cases were run on revision E's RTL with ``make bench-rtl``
and their folder (commit 5dbe2b6): eleven of twelve runs pass bit for bit.
The one case that writes a width above 512 is malformed, with a width of
1,000: release 4.0 took that frame as two rows of 512 columns and revision
E as two rows of 1,000, so the model at the 1,040 limit expects 976 more
output words (16,854 against 15,878), the first difference at output word
2,011. Revision E's RTL gives that output for the same input stream. Every
other case of release 4.0 writes widths of 512 or less, and the model's
output for it is the same under both limits.

3.4 Runs at other search windows
--------------------------------

The design is built at a search window of 5 x 1 (specification, section
8), where every lane's vertical offset is zero, so the runs above cannot
see a fault in the use of a vertical offset. ``make bench-windows`` runs
the testbench at the two legal windows with three rows of offsets, 3 x 3
(eight lanes) and 5 x 3 (fourteen lanes). The testbench instantiates
``hazelton_nr`` with its default parameters and is not changed, so each
window runs a copy of the RTL in the build folder in which only the
defaults of ``SEARCH_W`` and ``SEARCH_H`` differ. The model writes each
window's vectors into the build folder (``python3 model/gen_cases.py
--search 3x3 --runs ...``); they are not committed. Each window runs the
eleven runs of ``design.json`` other than packets, in four states with the
design's assertions and the gating, branch and credit checks, and a run
passes by the rules of ``make bench-rtl`` and when the log holds the
gating checks of W x H - 1 lanes. ``make ci`` runs the target after
``make bench-bad``.

On the RTL of commit bfd8a7c all 22 runs passed, in about two minutes.
``make bench-windows-bad`` changes one line of a copy of the RTL, in
``hnr_lane.sv``, so that a lane takes the sample that it blends from row
2 - OFFSET_Y of the window instead of 2 + OFFSET_Y, and runs the 3 x 3
window on it. The target passes only if the workload run fails on output
words. Nine of the eleven runs failed, the workload run from output word
0. Idle and strength0 passed: the idle run's frame has one row per plane,
and with the edges replicated the rows above and below a sample are its
own row; at strength 0 the output equals the input. At 5 x 1 that copy is
the same design as the RTL, so no output of the design as built can show
that fault. A copy with the parameter lines of ``hazelton_nr.sv`` written
differently, and a copy with the lane count fixed at 4, each failed
``make bench-windows`` (no defaults to set; 4 lanes checked, not 8).

Its limits are these:

* The packets run does not run at these windows. The generator refuses
  its vectors there, because its check that the coarse corrections of
  frame 6 lie on both sides of *t* = 7 fails at 3 x 3 and at 5 x 3.
* The 3 x 1 window does not run. The branch checks of
  ``tb/branch_check.sv`` name lanes 2 and 3, which a 3 x 1 window does
  not have, so the run does not compile; a 3 x 1 window has no vertical
  offset either.
* The runs are the simulator's four-state runs. Sign-off's bench, its
  coverage and its mutants run at 5 x 1 alone.

4. Figures
==========

The workload, half, quarter and idle runs print these figures. The throughput window runs
from the edge that accepts the last pixel of raw row 13 to the edge that
accepts the last pixel of the last whole four-row period.

========================  ====================================================
Figure                    Meaning
========================  ====================================================
``cycles_per_kpixel``     Cycles per 1,000 accepted pixels in the window of
                          the workload run (rows 14 to 29)
``flush_cycles``          Cycles from the last accepted pixel of the workload
                          frame to its last output word
``workload_start_ns``,    Power window of the full load
``workload_end_ns``
``half_start_ns``,        Power window of the half load (rows 14 to 21)
``half_end_ns``
``quarter_start_ns``,     Power window of the 2-of-5 load (rows 14 to 21)
``quarter_end_ns``
``idle_start_ns``,        Idle window of 3,000 cycles, from 200 cycles after
``idle_end_ns``           the last output word
========================  ====================================================

5. Coverage and mutants
=======================

Sign-off measures line and branch coverage over the twelve runs and plants
mutants in the RTL. The full sign-off of commit 5c1daa5 (run so-rec4) gave
99.5% of lines and 98.7% of branches, and its mutation draw left 6 mutants
alive. None changes a port in any way that the specification fixes, so no
run of the testbench in two states can kill it. Four of them break a rule
that ``make bench-rtl`` checks. Each mutant was applied by hand to a copy
of the RTL, as its row of the sign-off's mutant list describes it, and
``make bench-rtl`` was run on the copy. The table gives the result, with
the mutant numbers of run so-rec4. The same runs pass on the RTL.

========  ==================================  ================================  ============
Mutant    Change                              What sees it                      Runs failed
========  ==================================  ================================  ============
11        Stage-3 gate of the window's        Gating check, window gate 9       12 of 12
          delay line always enabled
18        Sign bit of the select of the       Four-state run, unknown output    11 of 12
          lower detail word inverted, so      word (first at word 58 to 1026)
          the select reads past the end
90        Bank 0 read register also loads     Gating check, read data gate of   12 of 12
          after a write                       ``u_search.u_bank_0``
94        ``item_free`` forced to 1 at frame  Nothing                           0 of 12
          start
96        Plane 1's coarse column counter     RTL assertion                     11 of 12
          also takes bit 3 on plane 0 pushes  ``coarse_row_order``
99        End of frame taken during a coarse  Nothing                           0 of 12
          push
========  ==================================  ================================  ============

On mutants 18 and 96 only the idle run, whose one frame is 16 x 4, passes.

Mutants 94 and 99 stay unseen for the reasons below.

- Mutant 94. Between frames the pixel item register is always empty, so
  ``item_free`` is 1 there anyway and the start of a frame is unchanged.
- Mutant 99. The flush starts one cycle earlier. Output latency is not
  specified, and no check of the RTL depends on that cycle.

The sign-off's mutant check runs only the testbench of ``design.json`` in
two states, so it still counts all six as survivors. The checks of
``make bench-rtl`` run in CI beside it.

The full sign-off of the final design, commit c28622a (run so-final),
drew a new set of mutants and left five alive. Their numbers differ from
those of run so-rec4. Three are changes that the table above already
covers, and the other two are the unseen kinds of that table.

========  ==================================  ================================================
Mutant    Change                              Status
========  ==================================  ================================================
20        As mutant 18 of so-rec4             Applied by hand to a copy of commit c28622a:
                                              ``make bench-rtl`` fails 11 of 12 runs
                                              (unknown output word)
90        As mutant 90 of so-rec4             Applied by hand to all five search banks of a
                                              copy of commit c28622a: the gating check fails
                                              12 of 12 runs
96        As mutant 96 of so-rec4             Seen by ``coarse_row_order`` on the RTL of
                                              so-rec4. Two hand-made copies on commit c28622a
                                              also changed the output words, so they were not
                                              faithful to the mutant, and it was not rerun
94        As mutant 94 of so-rec4             Unseen, for the reason above
98        As mutant 99 of so-rec4             Unseen, for the reason above
========  ==================================  ================================================

Run so-final measured 99.6% of lines and 98.4% of branches.

The sign-off of the ECO (configuration ``hazelton_nr_eco1``) drew 54
mutants on the RTL of eco/coring.patch. It caught 44, judged 3 equivalent,
set 1 aside and left 6 alive. Four of the survivors (90, 94, 96 and 98) are
the kinds of mutants 90, 94, 96 and 99 of run so-rec4 in the first table,
and were not applied again. The two new survivors were applied by hand to
copies of the RTL of eco/coring.patch, and ``make bench-rtl`` was run on
each copy with the cases of eco/coring.patch. The results are given below.

========  ==================================  ================================  ============
Mutant    Change                              What sees it                      Runs failed
========  ==================================  ================================  ============
21        Bit 7 of slot 3 of                  Nothing, equivalent at the ports  0 of 12
          ``correction_collect`` inverted at
          every take into slots 0 to 2
22        Bit 6 of the select of the second   Four-state run, unknown output    11 of 12
          lower correction inverted, so the   word (first at word 58 to 1026)
          select reads past the end
========  ==================================  ================================  ============

Mutant 22 is of the kind of mutant 18 of so-rec4, and again only the idle
run passes. Its one frame has a single coarse row per plane, so no lower
correction row is read.

Mutant 21 cannot change a port. Slot 3 of ``correction_collect`` reaches
the detail macros only in a word closed by ``result_last`` after slots 0
and 1, which ends each coarse row when the stripe width is 4 mod 8. A word
that fills slot 3 takes that sample from the writer input directly. The
merge selects slot 3 only for sample 4k + 3 of a row (the first correction
at raw columns 5 and 7 of each 8, the second at column 3). In a row that
ends with a short word that sample does not exist, and the second
correction of raw columns W - 2 and W - 1 is replaced by the first
(``release_right``), so the changed bit is written but never selected. In
the borders run 6 correction words of the 20-column frame differ from
those of the RTL in that bit, and every output word matches.

The RTL was written so that every value is defined. The reference of the
equivalence checker had named nine reads that can pass the end of a
vector, such as read data by a 3-bit index of five macros, and a weight
lookup written as a variable shift. Each is now a select over the existing
entries that gives zero past the last one, which no run reaches. Commit
c28622a also gave the next values of three control registers of
``hnr_control`` (the settle count, the run flag and ``out_active``) a
decode in which every value is defined, and wrote the detail store's
release check by loop, after which the reference reports no source of
unknown values (section 7).

The sign-offs of releases 1.2 (``hazelton_nr_spares``, on the RTL of
eco/coring.patch) and 1.3 (``hazelton_nr_eco2``, on the RTL of both
patches, run so-eco2-final) left the same six survivors, 21, 22, 90, 94,
96 and 98, with the same changes. None lies in the threshold register or
the compare of release 1.3, whose changes the four runs with bit 4 set
see (section 3.2), and the table above stands for them.

The sign-off of revision D (configuration ``hazelton_nr_d``, RTL with the
gates of specification section 17.5) drew a new set and left three alive,
all of kinds that the tables above already hold.

========  ==================================  ================================================
Mutant    Change                              Status
========  ==================================  ================================================
20        Bit 6 of the select of the second   Of the kind of mutant 22 of the ECO. Applied by
          lower correction inverted           hand to a copy of the released RTL:
                                              ``make bench-rtl`` fails 11 of 12 runs (unknown
                                              output word), all but the idle run
93        ``item_free`` forced to 1 at frame  As mutant 94 of so-rec4; unseen, for the reason
          start                               given there
97        End of frame taken during a coarse  As mutant 99 of so-rec4; unseen, for the reason
          push (``coarse_go`` held low in     given there
          ``end_take``)
========  ==================================  ================================================

None of the survivors lies in a register group that revision D gated. The
gates themselves are held to their load conditions by the gating check of
``make bench-rtl``, which the sign-off's two-state runs do not bind.

The sign-offs of revision E (configurations ``hazelton_nr_e`` and
``hazelton_nr_e_1125``, on the RTL of specification section 18) drew from
the changed RTL. The first, on the layout of commit 52450de, left four
mutants alive; one got a better test, and the runs on the released layout
of commit f26b972 caught 30 of 30 over all modules and 17 of 20 in control
logic, with coverage at 99.6% of lines and 99.3% of branches.

========  ==================================  ================================================
Mutant    Change                              Status
========  ==================================  ================================================
26        Bit 0 of the coarse stream's        It acts only where a coarse row has 10k + 1
          remaining count stuck at 0 in the   samples, which no case had. The borders run
          last-group compare                  now ends with a 44 x 8 frame, whose coarse
                                              rows are 11 samples (commit cc1a59a). Applied
                                              by hand to a copy of the RTL, ``make
                                              bench-rtl`` fails the borders run (stale read
                                              and unknown output word); sign-off's later
                                              runs catch it
93        ``item_free`` forced to 1 at frame  As mutant 94 of so-rec4; unseen, for the reason
          start                               given there
96        End of frame taken during a coarse  As mutant 99 of so-rec4; unseen, for the reason
          push (``coarse_go`` held low in     given there
          ``end_take``)
111       The gate of the window's index      Of the kind of mutant 13 of revision B: the
          stage enabled in every cycle        index registers also load in cycles without
          outside reset and closed in reset   valid data, which no later stage uses, so no
                                              port changes in two states. Applied by hand to
                                              a copy of the RTL, ``make bench-rtl`` fails 12
                                              of 12 runs on the gating and branch checks
========  ==================================  ================================================

The sign-off of revision B (configuration ``hazelton_nr_b``, on the RTL of
commit e24f7ad) left seven mutants alive. Their numbers are those of that
run, and the table gives the outcome of each.

========  ==================================  ================================================
Mutant    Change                              Status
========  ==================================  ================================================
13        Branch gate of lane 1 always        Caught by the gate bench (below)
          enabled
22        As mutant 21 of the ECO             Changes no port, for the reason above
23        Bit 6 of the offset of the second   Four-state run, unknown output word. Unseen in
          lower correction set, so the        two states (below)
          select reads past the end
90        As mutant 90 of so-rec4, search     Caught by the gate bench
          bank 0 only
94        As mutant 94 of so-rec4             Changes no port (below)
96        As mutant 96 of so-rec4             RTL assertion ``coarse_row_order``, and no
                                              port (below)
98        As mutant 99 of so-rec4             Output timing only (below)
========  ==================================  ================================================

Mutants 13 and 90 break rules of the clock gating (specification, section
6.2) that no port shows: a gate that stays open outside a frame, and a read
data register that also loads after a write. The gating and branch checks
of ``make bench-rtl`` bind to RTL modules and their signals. The mutant
runs of sign-off have neither, because they simulate a flattened netlist of
the mutated RTL in which only the clock gate and macro cells keep their
instance names. A second testbench, ``hazelton_nr_gates_tb`` in
tests/bench, therefore binds its checks to the cells ICGx2_ASAP7_75t_R and
fakeram_256x64, and pairs each wrapper's read gate with its macro by
instance name. It feeds segment 0 of one case of tests/cases to the block,
compares every output word, waits 200 cycles after the last one and then
holds the inputs idle for 1,000 cycles. Its two checks are given below.

======================  ========================================================
Check                   Failure
======================  ========================================================
Idle gates              A clock gate enabled at a falling edge of its clock in
                        the idle window. All 27 gates on the free clock are
                        seen there, and a gate behind a closed one gets no edge
Read data register      The read gate of a macro wrapper enabled, from the
                        eighth edge after reset, in a cycle that does not
                        follow a read at its macro pins. The read is taken
                        at the falling edge of the free clock of the
                        wrapper's macro gate, from that gate's enable and
                        the macro's chip and write enables, because in
                        revision C the macro's own clock pin has no edge in
                        a cycle without an access
======================  ========================================================

The gate bench is an extra bench of both sign-off configurations of
revision C (and of revision B's), so it counts for coverage and mutants but
not at a release. Its two runs
are listed below, with their times on the RTL.

========================  ====================================================  ======
Run                       Traffic                                               Time
========================  ====================================================  ======
``+test=idle``            The 16 x 4 frame of the idle run at full rate         0.2 s
``+test=random +seed=3``  The frames and packets of the random run, with        1.2 s
                          ``in_valid`` at 70% and ``out_ready`` at 60%
========================  ====================================================  ======

Each of the two mutants was applied by hand to a copy of the RTL: the
enable of lane 1's branch gate tied high, and the read flag of search bank
0 (a parameter of the copy's wrapper) set by writes as well. The gate bench
was built from each copy with the simulator options of sign-off. Every run
fails on both copies and passes on the RTL.

========  ========================  ==================================================
Mutant    Run                       First failure
========  ========================  ==================================================
13        ``+test=idle``            Clock gate ``g_lane[1].u_branch_gate.icg`` open
                                    in the idle window, at 902 ns
13        ``+test=random +seed=3``  The same, at 16,416 ns
90        ``+test=idle``            Read data register of ``u_search.u_bank_0``
                                    loads without a read, at 222 ns
90        ``+test=random +seed=3``  The same, at 407 ns
========  ========================  ==================================================

The other five stay unseen for the reasons below. Each was applied by hand
to a copy of the RTL for ``make bench-rtl``. The RTL was also simulated in
two states beside the sign-off's own netlist of the mutants, with the
mutant switched on, and every output port of the two was compared in every
cycle. Both took the input words of the malformed, random, packets,
borders, reset and strength0 runs, without their events, with the same
valid and ready at three rates and three seeds (54 runs each for mutants
22, 94, 96 and 98).

- Mutant 22 is the change of mutant 21 of the ECO's sign-off. Revision B
  changed only the clocks of the detail store, so the argument above
  stands. No port differed in any cycle, and ``make bench-rtl`` passes 12
  of 12 runs on the copy.
- Mutant 23 moves the select of the second lower correction past the end of
  its 52-bit word, which reads unknown values. ``make bench-rtl`` on the
  copy fails 11 of 12 runs with an unknown output word (first at word 58 to
  1026), and the idle run passes, as for mutant 18 of so-rec4. The two-state
  simulator of sign-off keeps only the six bits of an index that address a
  52-bit vector, so there the mutated select reads the same bits as the RTL,
  and no bench of the mutant check can catch it.
- Mutant 94 lets the parser start a frame while a pixel item still waits.
  No item waits while the parser is between frames. An item is set by the
  pixels of a frame and by its end, the parser leaves the frame only on
  ``frame_done``, and the control unit raises ``frame_done`` only after it
  has taken the end. So ``item_free`` is 1 wherever the mutant acts. No
  port differed, and ``make bench-rtl`` passes 12 of 12 runs on the copy.
- Mutant 96 makes each coarse push of plane 0 also write bit 3 of plane 1's
  column count, with bit 3 of plane 0's new count. The queue alternates the
  planes, so plane 1 then stands at plane 0's old count *k* and changes only
  for *k* of 7 mod 8, where both counts are already past HALF. The count is
  compared only with 0 and with HALF and is cleared at each row end, so
  neither compare changes. A calculation of both counts for every row of 4
  to 128 coarse columns confirms it. ``coarse_row_order`` sees the wrong
  count at the row end: ``make bench-rtl`` fails 11 of 12 runs on the copy,
  and the idle run passes. No port differed.
- Mutant 98 takes the end of a frame in a cycle of a coarse push, not in the
  first cycle after the coarse pushes. The fine pushes wait for the end
  either way. The flags that the end sets are read at the next fine row, and
  at a coarse row boundary during those pushes, where the coarse row is
  still below the frame's coarse row count and the flags come out as before.
  The flush therefore starts earlier and the output words are the same.
  ``make bench-rtl`` passes 12 of 12 runs on the copy, and the workload's
  flush takes 8,918 cycles against 8,919. In the side by side runs a port
  differed in some cycle in 41 of 54 runs, and no word or order of words
  differed. Output latency is not specified (Hazelton-NR interface, section
  6), so a test that caught the mutant would fix a latency that the
  specification leaves open.

The mutant check of revision B is compared below without and with the gate
bench, on the same draw (commits e24f7ad and 804c0da, sign-off with
``--only lock,design,bench,coverage,mutants``). Coverage stays at 99.6% of
lines and 98.4% of branches.

=====================  ==========================  ==========================
Draw                   Without the gate bench      With the gate bench
=====================  ==========================  ==========================
All modules            27 of 30 caught (90.0%)     28 of 30 caught (93.3%)
Control logic          16 of 20 caught (80.0%)     17 of 20 caught (85.0%)
Survivors              13, 22, 23, 90, 94, 96, 98  22, 23, 94, 96, 98
Mutant check           517 s                       679 s
=====================  ==========================  ==========================

The gate bench adds 1.3 s of runs to the 19 s of the main testbench.

Revision C's sign-offs (runs so-c-final and so-c1125-final, layout of
commit 92a9d82) drew from the changed RTL and caught 28 of 30 mutants over
all modules and 17 of 20 in control logic, with coverage at 99.6% of lines
and 98.6% of branches. The survivors are the same five as revision B's
(22, 23, 94, 96, 98), with the arguments above. The draw held one
mutant in the lanes, three in the blend and three in the output unit, and
all seven were caught.

Known limits of the gate bench: it runs in two states only, its idle
window follows the last frame and not a gap between frames, and it checks
no other gate enable than the read gates outside that window.

6. Checks of the layout
=======================

The project's own checks run on the routed netlist and layout. The table
gives the results of commit c28622a.

=====================  ==============================  =====================================
Check                  Command                         Result
=====================  ==============================  =====================================
Scan shift             ``make scan-shift``             16 of 16 chains shift a pattern from
                                                       ``scan_in`` to ``scan_out``
                                                       (1,149 cycles at 10 ns)
Reset, four states     ``make reset-xcheck             5 of 5 control outputs known after a
                       NETLIST=build/hazelton_nr/      minimum reset, on the RTL and on the
                       final.v``                       routed netlist
Power ratios           ``make power``                  Section 12.2 of the specification
SLVT, clock tree,      ``make metrics``                Section 14.3 of the specification
utilization
Timing models          ``make view-check``             Each corner's Liberty model within
                                                       2 ps of the block at its ports
Equivalence            ``make equivalence``            Synthesized, placed and routed
                                                       netlists proven (section 7)
=====================  ==============================  =====================================

Each of these checks was seen to fail once on a bad input: the scan shift
on a copy of the routed netlist with one scan input tied low (747 flops on
no chain), the reset check on a copy whose ``rst_n`` buffer is left
floating (5 outputs unknown), the power script on an activity file of the wrong run, an
empty window and a file with a fifth of its nets removed, the SLVT count on
a layout with cells moved to SLVT past 25%, the clock script on a layout
without the clock net and with a macro buffer moved to the far corner, and
the utilization script on a different outline.

The same checks ran on the ECO's layout of commit a3a4e46 (release 1.1),
with the ECO's own targets of mk/eco1.mk: 16 of 16 chains (1,151 cycles at
10 ns), 5 of 5 outputs known on the patched RTL and the routed netlist, the
three models within 0.95 ps, and the power and clock figures of run record
eco1. ``make eco1-bench-rtl`` runs the twelve runs on the patched RTL in
four states, 12 of 12 passing. The ECO's own scripts were seen to fail on a
bad input too: the edit script on a routed netlist with one register taken
out and on a netlist whose cells lack a LEF, the writer of the copy's
design description on a copy without its RTL, and the view check on
release 1.0's models against the ECO's block (up to 7.6 ps apart).

Releases 1.2 and 1.3 ran the same checks with their own targets of
mk/spares.mk and mk/eco2.mk: 16 of 16 chains on both (1,151 and 1,152
cycles at 10 ns), with 114 and 113 unused spare flops counted apart, 5 of
5 outputs known, the models of each release within 0.95 ps of its block,
and ``make eco2-bench-rtl`` 12 of 12 on the RTL of both patches in four
states. The spare check passes on both layouts and on the placed database
of CI, and its self-test sees twelve bad inputs fail. The scan chain trace
and the floorplan check were seen to fail on a spare flop that a fix uses
but leaves off the chains, and ``def_splice.py`` on a net that the patched
DEF lacks.

The scan inputs' hold check (``make scan-in-hold``) times a sign-off run's
final DEF at FF, with that run's FF libraries, parasitics and constraints,
in one session for each mode. It takes the worst hold slack of the 16
paths from the scan inputs to the first flops of their chains in
``shift``, and the worst hold slack of every other endpoint in both modes,
and prints both. It prints PASS when the first is at least 10 ps above the
second, and MISS with a non-zero exit otherwise. A missing input, fewer
than 16 scan inputs timed in ``shift`` or a figure that cannot be read
fails it. ``make scan-in-hold-bad``, which ``make signoff`` runs after it,
reads one more constraint that makes the scan inputs arrive 15 ps earlier
at their hold, and passes only when the check gives MISS. On the layout of
f26b972 the check gives +29.2 ps (``scan_in[12]``) against +8.3 ps, 20.9 ps
over, and the bad input 5.9 ps over, a MISS (run record revision-e,
section 9). The release check judges releases 3.0 and 4.0, whose own check
printed the scan inputs' slacks alone, against sign-off's worst hold slack
of the same layout.

Known weaknesses of these checks:

- The equivalence check of sign-off leaves the squares of the lanes'
  second stage to random cycles (862 of 43,529 compare points in run
  so-rec4). The project's own equivalence job proves them, with the rest,
  on the netlists of commit c28622a (section 7).
- The DRC deck of sign-off runs on 69 of the die's 345 windows, drawn by a
  seed. Runs with other seeds are listed in the run table.
- The kit's macro model ORs each write into the old word. The power
  simulations use a corrected copy. The scan shift and reset checks use
  the kit's model, which is enough for them because neither reads data
  written to a macro.
- The power simulations have no cell delays, so glitch power is left out.
- Sign-off compiles the testbench without assertions. The RTL's own
  assertions and the gating checks run only in ``make bench-rtl``, on the
  RTL and not on the netlists.

7. Equivalence
==============

Two checks compare the netlists with the RTL. The rtl check of sign-off
compares the routed netlist bit by bit, and leaves to random cycles what
its proof does not reach. The project's own job (``make equivalence``)
proves the synthesized, placed and routed netlists against a reference
that synthesis writes from the RTL, with the intermediate netlists of the
same synthesis run as a guide, and passes only on a complete proof. Scan
is held off (``scan_en`` at 0), ``scan_out`` is removed from both sides,
and tap, fill and decap cells are removed from the copy of the netlist. Any
other cell that the equivalence checker would drop stops the run.

The job compares the values of the RTL as they are. An unknown value of
the RTL is never free to match the netlist, and the job fails, listing
them, while synthesis of the reference reports any source of unknown
values (an x, z, undriven net, or full or parallel case). Such a source
would otherwise hide any difference behind it. ``EQUIV_UNKNOWN=any`` runs
the proof with those values free, for diagnosis only, and that run fails
even when the proof completes.

The reference of commit 5c1daa5 reports 11 sources of unknown values: the
window's weight select (``hnr_window.sv`` line 289), eight nets of the
detail rows, and an index and a constant at the top level. Synthesis also
warns of ten reads that can pass the end of a vector, three in the search
rows and seven in the detail rows. No undriven net and no full or parallel
case is reported. The runs below used 6 threads on the netlists of sign-off run so-rec4, whose
synthesized netlist is the one that the rtl check of that run compared.
The diagnosis runs let unknown values take any value, and the forced runs
keep them and ignore the sources.

==========================  ===========  ======================================  ========
Run                         Unknowns     Result                                  Time
==========================  ===========  ======================================  ========
Routed, rtl check of        any value    42,667 of 43,529 points proved, 862     1,389 s
sign-off                                 on 64 random runs of 20,000 cycles
Routed, job as committed    kept         FAIL, 11 sources listed, no proof       1 s
Synthesized, diagnosis      any value    1,804 of 1,804 points proved            27 s
Placed, diagnosis           any value    1,788 of 1,788 points proved            28 s
Routed, diagnosis           any value    1,788 of 1,788 points proved            38 s
Routed, proof forced        kept         no answer, no pairing of registers      231 s
                                         found
Routed, proof forced,       kept         no answer at the time limit             2,500 s
reset named
==========================  ===========  ======================================  ========

A point of the job is a word: one of the 21 outputs (37 in the synthesized
netlist, which keeps the scan outputs), the next state of one of 1,017 register words, or
one of 750 macro input pins. A proof covers every point at once, so in the
diagnosis runs the lanes' squares are proven with the rest. A
copy of the routed netlist with one gate of lane 0's squarer changed
(``_071639_`` from XNOR2 to XOR2) was not proven in a diagnosis run (no
answer after 239 s), so the job failed on it.

Those runs made the RTL's unknown sources visible. Commits f746432 and
c28622a then wrote every read past the end of a vector, the window's
weight select and the next values of three control registers so that every
value is defined, and the reference of commit c28622a reports no source of
unknown values. With the RTL's values kept, the job then proves every
netlist of that commit in full, the lanes' squares included (4 threads).

==========================  ===========  ======================================  ========
Run, commit c28622a         Unknowns     Result                                  Time
==========================  ===========  ======================================  ========
Synthesized                 kept         1,834 of 1,834 points proved            20 s
Placed                      kept         1,818 of 1,818 points proved            35 s
Routed                      kept         1,818 of 1,818 points proved            31 s
==========================  ===========  ======================================  ========

The synthesized, placed and routed netlists of commit c28622a are therefore
fully proven equal to the RTL by the project's job. Sign-off's own rtl
check still leaves the lanes' squares to random cycles (sign-off run
so-final), so for those points the proof of the project's job is
the only one.

Each change was seen to fail on a bad input:

- ``make equivalence-final`` on the RTL of commit 5c1daa5 fails with its
  11 sources of unknown values, before any proof.
- The routed netlist with the changed squarer gate fails (no answer, exit
  code 2).
- A draft of the job that named the fill and decap cells as ignored,
  instead of removing them, was refused at once, because the job lets no
  cell be dropped unseen.

Release 1.1 is proven in the same way. ``make eco1-equivalence`` takes the
reference from the patched copy of the RTL and proves the ECO's routed
netlist of commit a3a4e46 against it: 1,818 of 1,818 points in 29 s. The
same netlist against release 1.0's RTL fails (exit code 2, no point
compared), since its collector registers take the cored corrections.

Release 1.2's routed netlist is proven against release 1.1's RTL, with the
hints of release 1.1's synthesis (``EQUIV_STAGES``): 1,818 of 1,818 points
in 40 s. Release 1.3's routed netlist is proven against the RTL of both
patches with the hints of its own synthesis, the spare flop
``spare_22_sdfh_1`` compared under the name of ``coring_q[4]``
(``EQUIV_RENAME``): 1,818 of 1,818 points in 31 s. Against release 1.1's
RTL the same netlist gives no proof (exit code 2, no point compared), which
``make eco2-equivalence-old`` requires. Without the renaming, or with the
hints of release 1.1's synthesis against the RTL of both patches, the job
found no relation between the registers and gave no proof either.
