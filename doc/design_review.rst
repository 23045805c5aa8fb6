.. ===========================================================================
.. design_review.rst    Findings of the plan reviews and their fixes
.. ===========================================================================

==========================
Hazelton-NR design review
==========================

1. Plan review
==============

The plan of Hazelton-NR was reviewed against its requirements before design
work began, by three reviewers who had no part in it and were given only
the requirements and the plan. One covered ordinary operation, one limits,
errors and mode changes, and one the budgets. They worked concrete cases
through the plan and recomputed its budgets. The slot counts, the row
timing and 14-row latency of all four planes, the store sizes and macro
traffic, the arithmetic widths, the outline, the pin counts per edge and
the stage and port budgets were found sound.

The findings are listed below with the fix that the design now has, or the
reason why none is possible, and the run that covers each. The runs are
those of the testbench (Hazelton-NR specification, section 14.1).

======  ==================================  ========  ==================================  ==================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==================
DR-1    During reset every valid bit is     High      Every gate enable is the            reset (from a
        low, so every clock gate stays                registered valid ORed with the      random start
        closed, and the synchronously                 core reset. The reset lasts at      state), four-state
        reset control registers behind                least four cycles (Hazelton-NR      simulation after
        the gates keep their power-up                 specification, section 7).          reset
        state through reset.
DR-2    One 512 x 64 frame followed by no   High      The frame height is a               drain (one frame
        traffic never ended, because a                configuration field, and the        then no traffic),
        frame ended only at the next                  flush starts after row *H*. A       malformed (frames
        packet or ``in_sof``, so its last             packet word or ``in_sof`` before    ended early)
        14 raw rows (7,168 pixels) stayed             that row ends the frame, and the
        inside.                                       word that ended it waits in the
                                                      four-word input buffer.
DR-3    Full load accepts 0.8 pixels per    High      None is possible at 1.25 cycles     Power script
        cycle and half load 0.5, so the               per pixel. The ratio is measured    (idle, half-load
        half-load ratio is at least 62.5%             as stated and compared with 60%,    and 2-of-5 ratios
        + 0.375 x idle ratio, above the               and the miss stands pending with    on the routed
        60% target for any gating.                    the bound. The idle ratio is        netlist) with the
                                                      aimed at 5%, and the 2-of-5 ratio   runs workload,
                                                      is reported as the gating check     idle, half and
                                                      (Hazelton-NR specification,         quarter
                                                      section 12.2).
DR-4    With a weight sum of 1 and a        Medium    The average is N = floor((2 SX +    borders (flat 4095
        centre of 4095 the blend rounded              SW) / 2 SW), rounded once, and N    field with weight
        twice and gave N = 4096, which                and N' are clamped to 4095          sums of 1 and of
        wraps to 0 in 12 bits.                        (Hazelton-NR interface, section     an even value)
                                                      4.2).
DR-5    ``rst_n`` falls 0.3 ns after an     Medium    The AND gates of the plan were      reset (reset
        edge, the registered ``in_ready``             replaced by the reset               asserted in each
        stays high at the next edge, and              synchronized on both edges, which   phase of a
        the word taken there is lost.                 clears the port registers one       transfer)
                                                      cycle before the core (section 2,
                                                      case 1). Words taken before the
                                                      ports are cleared are discarded
                                                      by the reset (Hazelton-NR
                                                      interface, section 7).
DR-6    With one credit per accepted        Medium    A credit is reserved for each       drain (``out_ready``
        pixel and an output buffer of *B*             slot that releases an output        low at frame start,
        words, raw rows 0 to 13 release               pixel, known from the row           mid-frame and in
        nothing, so the input stopped for             counter, and the buffer holds the   the flush)
        good after *B* pixels.                        slot-to-output depth of the
                                                      pipeline.
DR-7    A clipped 3 x 3 mean of 4095 gave   Medium    The index is bits 11:8 of the       borders (clipped
        the index (4095 + 128) >> 8 = 16              mean, a bit selection.              highlights)
        by a rounded shift, outside the
        16-entry noise table.
DR-8    A 512 x 128 frame with its flush    Medium    The figure and the full-load        workload (figure
        read about 1,340 cycles per 1,000             power window cover whole four-row   and flush cycles),
        pixels, and the engine idled 6 to             periods from raw row 14 to the      sign-off goal on
        9% of that run, so full-load                  last input row, and the flush is    the workload
        power read low.                               reported separately.                figure, power
                                                                                          window
======  ==================================  ========  ==================================  ==================

2. Second review
================

A second review of the plan worked further cases through it. Each case
below held for the plan and has been fixed.

======  ==================================  ========  ==================================  ==================
Case    Failing case                        Severity  Fix                                 Covered by
======  ==================================  ========  ==================================  ==================
1       The AND gates of DR-5 put the       Medium    ``rst_n`` is synchronized on both   reset (ports
        asynchronous ``rst_n`` on a                   edges. The port registers are       steady between
        combinational path to ``in_ready``            cleared first and the core one      edges while
        and ``out_valid``, so these ports             cycle later, and no gate lies       ``rst_n`` moves)
        were no longer register outputs.              between ``rst_n`` and a port.
2       Words of a pass-through packet      High      Each pass-through word reserves a   packets (long
        took no credit, so a long packet              credit before it enters the         pass-through
        arriving while ``out_ready`` was              output buffer.                      packet with
        low overflowed the output buffer.                                                 ``out_ready`` low)
3       A frame shorter than 14 rows        High      Credits are charged only for        malformed (frames
        charged credits for slots whose               slots that release an output        shorter than 14
        output rows do not exist, so                  pixel.                              rows)
        those credits never returned and
        the block could hang.
4       A frame cut off in mid-row by a     Medium    Fixed in the specification. The     model, malformed
        packet word or ``in_sof`` had no              interrupted row is completed by     (frame cut off in
        defined last row.                             repeating the last sample of each   mid-row)
                                                      plane and becomes the last row
                                                      (Hazelton-NR interface, section
                                                      5).
5       The one-word hold register kept     Medium    A four-word input buffer keeps      malformed (the
        the word that ended a frame early             every accepted word in order        word that ends a
        but lost the second of two words              through the flush.                  frame early and
        accepted back to back.                                                            the three after
                                                                                          it accepted in
                                                                                          consecutive
                                                                                          cycles)
======  ==================================  ========  ==================================  ==================

3. Review of the gating change
==============================

The frame-enable gating of the row stores, macro wrappers and control
(commit 338b660) and the window load on its gate alone (commit 97ec621)
change the clock gating after the plan review, so they were reviewed in the
same way, by a reviewer who had no part in them. The cases below were
worked through the RTL, and the old and new RTL were run in lockstep over
about 6,400 frames and 5,900 resets, some from random register contents,
with every port compared in every cycle. No failing case was found.

==========================================  =======================================
Case                                        Result
==========================================  =======================================
A gated register read or changed while      None can change in the idle state,
the frame enable is low                     the only state with the enable low
Flush and end of frame                      The enable stays high to the last
                                            cycle of the flush, at least 49 cycles
                                            after the last push
Configuration packet and the width gate     The width-derived registers load in
                                            the cycle after the write, before the
                                            next frame can start
Reset in mid-frame and at the edges of      Every enable copy is high in every
the frame enable (DR-1)                     core reset cycle; 186 gated registers
                                            known two edges after a minimum reset
Macro request and read data                 Loaded in the cycles of the request
                                            and of the read
Enable depth at 889 ps                      Every new enable is a register or a
                                            register ORed with the core reset;
                                            worst enable slack +168 ps at SS
Window loads during reset                   Overwritten by the first push of each
                                            row before use
==========================================  =======================================

The review found one weakness of the testbench. Sign-off compiles the
testbench without assertions, so the assertions that the change added
(``write_outside_frame``, ``reduce_outside_frame``,
``request_outside_access``) are not checked in the sign-off runs. A fault
that closes the frame gate early still shows at the ports and fails the
port comparison. The lockstep runs, with assertions on, used stripes of up
to 512 columns and frames of up to 14 rows, and were not repeated at the
netlist level. ``make bench-rtl`` now runs every testbench run on the RTL
with these assertions compiled in, in CI (Hazelton-NR verification,
section 1).

4. Review of the slot gating
============================

Gating by the slot (commits 32308be, 0f9a8ca and 55d253a) changes the
architecture after RTL freeze. The control unit registers its slot choice
into a push stage and a release stage (part A), each row store chooses its
macro grant a cycle ahead (part B), and the frame gates of the row stores
are split by stream, writer and reader (part C). The change was written up
first and reviewed before any RTL, by a reviewer who had no part in it and
had the specification and the change. The reviewer worked the cases below
cycle by cycle through the RTL and timed the paths that the look-ahead grant
would start from on the routed design of commit 5c1daa5 at SS. Nothing was
simulated in the review. The table lists the failing cases.

======  ==================================  ========  ==================================  ==================
Case    Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==================
SG-1    Detail store look-ahead formed      High      The detail read requests of the     Placement timing
        from the D input of ``readable``.             look-ahead start from the           (+56 ps on the
        That D arrives at 1,051 ps against            ``readable`` register, and a        detail request
        1,083 ps required at SS, and the              feeder granted in the cycle before  path), sign-off
        arbiter after it adds 503 ps, so              is not granted again. A read is     setup, workload
        the registered grant would miss by            granted at most a cycle later,      figure 1,268
        about 500 ps.                                 which the three-entry feeders
                                                      absorb.
SG-2    The lower reader's gate, enabled    Low       The running term of that enable     Assertion that the
        by the running flag of the cycle              also takes ``frame_clear``, which   lower reader group
        before, is closed in the first                is high exactly in the last         holds while its
        cycle of a frame, in which the                settle cycle.                       gate is closed, in
        lower pointer must step.                                                          the bench with
                                                                                          assertions
SG-3    The power estimate quotes the       Low       Section 12.2 of the specification   Power record
        half-load bound as 62.5% + 0.375              quotes the bound for the 5 x 1
        x idle. With the edge pushes of               window.
        the 5 x 1 window (1,268 cycles per
        1,000 pixels) it is 63.4% + 0.366
        x idle.
======  ==================================  ========  ==================================  ==================

The cases that did not fail include: readiness of the row stores and the
merge with a pop still in flight, credits with ``out_ready`` low, pass-through
packets, the coarse queue room (2, safe, with the workload figure to confirm
that it does not throttle), the 512-column row end and the shortest rows,
frame start and end, an early end by a packet word or ``in_sof``, the flush,
the core reset in mid-frame, scan, and the four-state reset check. Every new
enable is a copy of the valid one stage ahead, or of the registered grant,
ORed with the core reset and registered beside its gate (requirement 5).

The bench does not exercise the merge readiness that looks past a pop still
in flight: a version without it also passes all twelve runs. It stays in
the RTL on the reviewer's case and is listed as a weakness of the bench.

5. Review of the coring change
==============================

Coring of the coarse correction (release 1.1, built as ECO 1 on release
1.0) adds configuration field 0x04 and changes the arithmetic of
Hazelton-NR interface, section 4.3. The change and its planned RTL were
written up first and reviewed before the patch's RTL was written, by a
reviewer who had no part in the change and had the specification, the
change and the release 1.0 RTL. The reviewer traced the cases below
through the RTL with short simulations of release 1.0, evaluated the
planned compare in the simulator and worked the model's arithmetic on ramp
frames. The table lists the failing cases.

======  ==================================  ========  ==================================  ==================
Case    Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==================
CR-1    At *t* = 15 a correction of 5 is    High      ``hnr_detail_rows`` compares        packets (frames 3
        not cored. The planned compare                ``$signed(result_correction)``      to 11: *D* at
        ``D >= -t && D <= t`` mixes the               with ``$signed({1'b0, coring})``.   -t-1, -t, t and
        unsigned port and the unsigned                At *t* = 15 it zeroes -15 and 15    t+1 in every
        threshold, so it is evaluated                 and passes -16 and 16.              frame, and the
        unsigned and holds only for *D* =                                                 ramp frames),
                                                                                          random
        0. Release 1.0's cases pass with
        the fault, since they use *t* = 0.
CR-2    [CORING 0x000F][frame B] right      Medium    The rule is stated in stream        packets (a CORING
        after frame A: B's first word is              order for every field               packet right after
        accepted at cycle 309, while the              (Hazelton-NR interface, section     a frame's last row,
        register still holds 0, and B is              3.3). The RTL and the model         and one that ends
        processed with *t* = 15. Read                 already behave so.                  a frame early)
        literally, the rule "the value
        that stands when its first word
        is accepted" gives *t* = 0.
CR-3    The interface says that             Low       The sentence now describes the      packets
        ``in_ready`` is low during the                four-word input buffer
        flush, but four words are                     (Hazelton-NR interface, section
        accepted in cycles 307 to 310 of              6).
        that flush.
CR-4    The model copies a frame's          Low       ``coring`` is part of the model's   packets and random
        configuration field by field. A               configuration and of its copy.      fail on release
        threshold added only to the                   The coring runs are seen to fail    1.0, which shows
        register set leaves every frame               on release 1.0 (Hazelton-NR         that the model
        at *t* = 0, and together with                 verification, section 3.1).         cores
        CR-1 a *t* = 15 test would pass
        with coring inactive on both
        sides.
======  ==================================  ========  ==================================  ==================

The cases that did not fail include the CORING packet during the flush of
the frame before it. Its words wait in the input buffer until the frame is
done, the last correction of that frame is taken about 150 cycles before
the frame is finished, and the register loads four edges after the frame is
done. The same holds when the CORING header itself ends the frame early.
Every correction that an output pixel reads is written before its release,
so no stream changes the threshold while a frame's corrections are being
written. A header alone, a payload of 70 words, a CORING header followed by
another packet, CORING packets for other targets, values with bits 15:4
set, a reset around the payload and the throughput were also found sound.

The reviewer also proposed ramp frames of slopes 13, 14 and 15, which give
every value from -16 to 16 in one frame, and a reset between a CORING
header and its payload. Both are now cases of the packets and reset runs
(Hazelton-NR verification, section 3.1).
