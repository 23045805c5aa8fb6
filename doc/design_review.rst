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
        asynchronous ``rst_n`` on a                   edges. ``in_ready`` and             steady between
        combinational path to ``in_ready``            ``out_valid`` are their registers   edges while
        and ``out_valid``, so these ports             ANDed with the synchronized port    ``rst_n`` moves)
        were no longer register outputs.              and core resets, so ``rst_n``
                                                      reaches a port only through the
                                                      synchronizer. The port registers
                                                      are cleared first and the core
                                                      one cycle later.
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

6. Review of the spare cells and of ECO 2
=========================================

Release 1.2 adds spare cells to release 1.1's routed database without a
change of function. Release 1.3 (ECO 2) then widens the coring threshold
of configuration field 0x04 to bits 4:0, using only those spares and new
metal. The spare-cell plan and the change, with its planned RTL, were
reviewed before the spares were built and before the RTL of ECO 2 was
written, by a reviewer who had no part in either. The reviewer had both
write-ups, the specification and the interface, the release 1.1 RTL and
model, and release 1.1's routed layout (DEF, netlist, extracted parasitics
and the list of the cells that ECO 1 placed).

Positions and wire lengths were measured in the DEF. Release 1.1's paths
through the compare were timed at SS, and its scan links at FF, with the
extracted parasitics and the clock, uncertainty and derates of the
functional constraints. The new stages were estimated with load models in
the timing tool. The planned compare was evaluated in the simulator, and
a gate model of release 1.1's compare, with and without the proposed
patch, was checked on every value of *D* and *t*. The model was run on
ramp frames of slope 12 to 41 at strengths 12 to 16. The layout stage, the
router, the testbench and the sign-off were not run for either release.
The failing cases are listed below.

======  ==================================  ========  ==================================  ==================
Case    Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==================
SP-1    Release 1.2 fails the project's     High      The scan shift run's chain trace    scan shift run and
        own scan checks. The scan chain               and the floorplan check count       floorplan check on
        trace of the scan shift run counts            unused spare flops apart: a spare   releases 1.2 and
        every SDFH instance and fails on              flop whose D is still on its        1.3
        any that no chain reaches, so the             group's tie net may stay off the
        112 spare flops give "112 scan                chains, and one with SE on its tie
        flops on no chain". The floorplan             net is not a stray enable. A flop
        check, run on the release 1.2 DEF,            used by a fix must be on a chain.
        fails the same flops because their            Both were seen to fail on a
        SE pins are tied low and not on               netlist with one more flop off the
        the ``scan_en`` tree.                         chains.
SP-2    Ten of the 16 kinds in a group      Medium    Fixed before the build. The groups  spare check (mix,
        (NAND2xp5, NOR2xp33, NAND3xp33,               hold x1 kinds (XOR2x2 and XNOR2x2,  count)
        NOR3xp33, AOI21xp5, OAI21xp5,                 which are smaller than x1). With
        AOI22xp5, OAI22xp5, XOR2xp5,                  the changes below, 57 groups and
        XNOR2xp5) match ``*xp*_ASAP7*`` on            19 clock gates take 169.8 um2,
        the flow's don't-use list. None of            1.59% of 10,655.9 um2.
        the 65,289 routed cells of release
        1.1 has that kind. Their output
        limit is 23 fF, half that of the
        x1 cells, and a 90 um wire with
        its pins comes to about 15 fF.
SP-3    The configuration groups are        Medium    Every group has a coordinate in     spare check
        placed at the centroid of                     the plan. The configuration groups  (density); ECO 2
        u_config's registers, (204.9,                 are at the coring registers (150,   timing (run record
        32.9), which the 2,048 table                  84), the settings gate (104, 74)    eco2)
        registers set. The registers that             and the tables (205, 36), and the
        ECO 2 touches are elsewhere:                  detail pair at the compare, (182,
        ``coring_q[3:0]`` at x 140 to 161             99) and (194, 99). ECO 2 takes
        and y 79 to 87, the settings gate             ``coring_q[4]`` from band group
        at (104.3, 73.4) and its leaf                 22.
        buffer at (191.0, 75.1). If
        ``coring_q[4]`` and its next-state
        gate come from a configuration
        group, the hold-select net of the
        coring registers (an INVx1, 121.5
        ps now, path slack +131.2 ps at
        SS) grows by about 110 um. A load
        model of that net gives +324 ps,
        which leaves a slack of about -190
        ps. The plan also puts the detail
        groups both at the register
        centroid, (147.8, 90.8), and at
        the compare, 45 um further east.
SP-4    The group list adds up to 22        Low       The plan states 23 cells a group    goals of the
        cells, not 21: 2 INV, 3 BUF, 2                (with SP-5's third tie cell) and    release 1.2
        NAND2, 2 NOR2, 9 single gates, 2              19 clock gates, and the ceiling on  sign-off
        SDFHx1 and 2 TIELO. A ceiling on              ``cells_added`` is 57 x 23 + 19 =
        ``cells_added`` from 21 would be              1,330.
        1,195 against the 1,251 cells
        placed, and the goal fails.
SP-5    The gate tie net of a group drives  Low       Three TIELOx1 a group: one for the  spare check
        41 input pins (about 38 fF with x1            flops and the clock gate (11        (largest tie
        kinds), against the flow's maximum            pins), and two for the gates,       fan-out 22)
        fanout of 24. Sign-off passes,                filled in turn (at most 22 pins).
        because TIELOx1 has no limit in               The spares and tie nets are marked
        its Liberty view. A repair step               don't-touch in the database.
        that runs after the spares are
        placed buffers or splits that net,
        which adds cells and breaks the
        metal-only rule of release 1.3.
E2-1    ECO 1's flow resynthesizes the RTL  High      The ECO stage does not copy         make
        and copies the changed register               register cones. It finds the        eco2-equivalence,
        cones. For ECO 2 those are the                rectification points by             and the packets
        same 104 collector and pending                simulation: three nets of the       run on release
        registers, for which ECO 1 copied             compare (``eco1__022583_``,         1.3's RTL
        197 gates: OA331, OAI22, INV, OR2,            ``eco1__039083_`` and
        AO32, MAJ, AND4/5 and OR4/5. Only             ``eco1__046751_``), cut from their
        INV and OAI22 of these are among              old drivers. Their new cones take
        the spares, and 197 gates is more             11 gates of the patched netlist,
        than three times the gates within             mapped onto 20 spare gates, and
        25 um of the compare.                         one spare BUFx4f drives the 13
                                                      loads of ``eco1__046751_``.
E2-2    ``coring_q[4]`` joins the settings  Medium    ``coring_q[4]`` is                  hold in the
        leaf (BUFx4, 9 sinks, 69.4 um).               ``spare_22_sdfh_1`` of band group   release 1.3
        Every fF added to that leaf delays            22, on the settings leaf. After     sign-off
        all its sinks by about 0.6 ps at              routing, the links into
        FF (1.3 ps at SS). The scan link              ``strength_q[1]`` and
        into ``strength_q[4]`` on the same            ``strength_q[4]`` read -1.5 and
        leaf reads +4.5 ps of hold at FF              +2.4 ps of hold in the stage's
        (+4.8 ps at sign-off, the                     timing, so the stage puts a spare
        second-worst hold of release 1.1).            BUFx2 of group 15 ahead of each
        A branch of 36 to 56 um to a                  (``spare_15_buf_2`` and
        configuration group adds 3.5 to               ``spare_15_buf_1``), as proposed.
        5.3 ps, which fails that link or              The stage then reads +5.1 ps.
        leaves it within 1 ps.
E2-3    With ECO 1's rule (the new flop     Medium    Stitched as proposed, behind        scan shift run on
        just ahead of the nearest old                 ``coring_q[3]`` and ahead of word   release 1.3, hold
        flop), the new link runs from a               21 of entry 1 of feeder 1, with SE  in its sign-off
        flop of another leaf into the                 from ``coring_q[3]``. The rule is
        settings leaf, which arrives late             general: the new register follows
        (145 to 151 ps at FF, against 136             the nearest register on its own
        ps at a lane gate). The links into            clock leaf.
        that leaf read +4.5 to +32.8 ps.
        The link into ``coring_q[0]``
        reads +14.0 ps only with ECO 1's
        hold buffer ``eco1_hold10489`` (15
        ps), so it is about -1 ps without
        one, and release 1.3 can add no
        buffer.
E2-4    The ramp frames of release 1.1      Medium    Ramp frames at *t* = 15, 16 and     packets
        (slopes 13 to 15 at strength 16)              31, with a *t* = 0 reference, were
        have corrections from -18 to 16               added to the packets run. The
        only. Their payloads 0xFFFF,                  generator fails unless each of
        0xFFF8 and 0x0010 mean *t* = 31,              -t-1, -t, t and t+1 occurs in
        24 and 16 in release 1.3, so no               them.
        frame has D at -t-1, -t, t and
        t+1, and the *t* = 0 reference of
        the ramp check is gone.
E2-5    The change calls release 1.3        Medium    The release 1.3 sign-off keeps      frozen and goals
        metal-only, but ECO 1's layout                ``base_layers`` and                 of the release 1.3
        stage takes the fill out and puts             ``clock_tree``, lists only the      sign-off
        it back, sweeps dead gates,                   spare flop under ``except``, and
        buffers hold misses and resizes               has goals of 0 on added, removed,
        new cells. All of these change                resized and moved cells. The ECO
        base layers. The frozen keys                  stage changes no fill, sweeps
        planned for release 1.2                       nothing and adds no buffer.
        (placement, clock_tree) do not
        show a metal-only change, and the
        spare flop becomes a new clock
        sink.
E2-6    The change says that nothing else   Low       The change lists the model, the     packets, random
        changes, but the model takes bits             case generator, the cases and the   and reset runs on
        3:0 (``legal_coring`` is ``value &            interface rows, and the second      release 1.3
        0xF``). Release 1.1 cases write               patch holds all of them.
        payloads with bit 4 set: 0xA5F3
        gives *t* = 3 in 1.1 and 19 in
        1.3, 0x0FF0 gives 0 and 16, 0xFFFF
        gives 15 and 31, and there are the
        ramp payloads and random words.
        The expected outputs of those
        cases change.
E2-7    The change says that streams which  Low       The interface, section 3.3, states  packets
        set bit 4 differ. They differ only            the condition.
        in frames that have a correction
        with (t mod 16) < \|D\| <= t. At
        0x0011, 0x001F and 0xFFF0, release
        1.1 takes *t* = 1, 15 and 0, and
        release 1.3 takes 17, 31 and 16. A
        frame with every \|D\| outside 2
        to 17, 16 to 31 or 1 to 16 gives
        the same output from both.
======  ==================================  ========  ==================================  ==================

The cases that did not fail are listed here with their figures. The
planned compare (``coring_threshold`` as signed [5:0] of ``{1'b0,
coring}``) matches -t <= D <= t on all 262,144 pairs of D and t. At *t* =
16 it keeps -17 and 17 and cores -16 and 16. At *t* = 31, -31 in 13 bits is
1111111100001, so D = -32 (1111111100000) is kept, -31 and 31 are cored
and 32 is kept. The model's ``abs(D) <= t`` gives the same four results.
If the port were widened but the threshold left at signed [4:0], *t* of 16
to 31 would read as -16 to -1 and nothing would be cored (768 mismatches),
which the ramp frames of E2-4 catch. The gate model of release 1.1's
compare matches the rule on all 131,072 pairs with *t* up to 15.

Within 25 um of the compare's AND-OR gate (193.2, 99.6), the plan's
positions give band groups 23 and 24 and north group 43 (13.9, 17.7 and
15.4 um), plus the two detail groups if they are placed at the compare.
Within 25 um of the coring registers (centroid 146.8, 84.0) they give band
groups 22, 14, 21 and 13 (10.8 to 22.7 um). The patch needs two NAND2, two
NOR2, one OAI21, one AOI21 and one INV for the compare, and one SDFHx1,
one AO22, one NOR2 and one INV for the register. Two groups cover that,
with three more in reach. One SDFHx1 on the settings gate is enough for
``coring_q[4]``, with an AO22 holding its value on the configuration words
that are not the first word of a CORING payload. No spare clock gate is
needed.

At SS the t4 path to the pending registers is estimated at +335 ps of
slack from band group 22, and at +250 ps from a configuration group 90 um
away. The longest threshold net of release 1.1 (the inverted
``coring_q[2]``) is 88.6 um long at 13.5 fF, which is about 0.15 fF/um. The path from ``result_correction`` through the compare to the
pending registers reads +242.1 ps now. The added stage costs about 65 ps
of gates and a few ps of wire, which leaves about +170 ps. The centroid
of u_config's registers lies 78 um (Manhattan) from the compare and 115 um
from the centroid of u_detail's registers.

No standard cell is farther than 17.2 um from a group centre, against the
floor of 25 um. The spares take 133.5 um2 with the plan's kinds and 166
um2 with x1 kinds. That is 1.25% and 1.56% of the 10,656 um2 of routed
standard cells, against the floor of 1%. A group leaks about 2.7 nW at TT,
and all spares together about 0.19 uW, against a full load of 28.871 mW
and an idle ratio of 7.9% (about 2.3 mW), so neither the power figures nor the IR drop
change measurably. The 16 chains stay as they are in release 1.2. In
release 1.3 one chain grows by one flop. Spare flops with every input
tied low, including CLK, hold their state and drive nothing, and a spare
clock gate with CLK, ENA and SE low holds GCLK low. Sixteen groups sit in
the soft placement blockages of the macro channels. They are still needed,
because without them a cell lies 54.9 um from the nearest group.

7. Review of revision B
=======================

Revision B is a new base-layer revision with release 1.3's function,
outline, pins, macros and limits, released as 2.0. It recovers
standard-cell power. Before its power changes and its new spare placement
were written, their plan went to one reviewer with no part in them, who
was given only the requirements and the plan. The plan quoted the
per-instance power breakdown of release 1.3 (full load, idle and half
load, by cell group and unit) and the specification's sections 6.2, 10,
11.2, 11.5, 12 and 15 as they stood. It proposed branch gates above the
unit gates (P1), gated macro clocks (P2), a third attempt on the flow,
spares placed before global placement, and fixes of the two thin margins
of release 1.3.

The reviewer worked idle, half load cycle by cycle, 2 of 5, the enable
path of every new gate at SS, hold on every new enable at FF, scan shift,
reset alone and in traffic with the first cycle after it, a frame
boundary with configuration packets, the macro accesses under a gated
clock, the spares before global placement and the two margins, and
recomputed the breakdown. The estimates were an idle ratio of 2.5 to 3.7%
with P1 and P2, a half-load ratio of 68.3 to 68.6% and full load of 28.5
to 28.9 mW. The findings and what was done with each are listed below.

======  ==================================  ========  ==================================  ==================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==================
RV-1    In the half-load run a frame is     High      Not fixed. The control unit's       make power, half
        in flight in every cycle, so the              registers load on the slot choice   load and 2 of 5 on
        branch gates pass every edge and              of their own cycle (section 6.2).   each routed layout
        P1 saves at half load what it                 A gate on the slot state, its       (run record
        saves at full load. A saving                  enable formed a cycle ahead from    revision-b, section
        equal at both loads lowers the                registered state, was written and   4.4)
        ratio by 1.1 points per mW, so                simulated, and its enable stayed
        67.0% needs about 1.5 mW of it.               high in all 31,556 running cycles
                                                      of the half run, so it was not
                                                      laid out. P1 and the later changes
                                                      were measured at half load as the
                                                      review predicted (69.1% to
                                                      69.2%), and the half-load aim of
                                                      revision B stays pending with the
                                                      review's cause.
RV-2    The full-load target rests on a     Medium    Each change was measured at full    make power and
        third attempt that the plan had               load on its routed layout. P1 cost  make
        not sized, and P1 adds to the                 0.64 mW at full load (deeper gated  power-breakdown on
        pools that it must cut.                       subtrees, lane flops sized up).     each layout
                                                      Two firm changes followed: hold
                                                      repair with the kit's delay cells
                                                      and sizing that prices power
                                                      (flow, -1.15 mW), and the lanes
                                                      taking the window from the index
                                                      stage with one shared scale copy
                                                      (RTL).
RV-3    The output gate under the pointer   Medium    Fixed in the plan before the RTL.   clock tree report
        gate would put the east-edge                  The output and pointer gates stay   and sign-off
        output registers one gate deeper              at the root. Only the 31 entry      insertion
        on the longest branch to save                 gates hang on a new gate opened by
        about 1 uW.                                   ``write_valid_q`` or reset.
RV-4    With the spares fixed before        Medium    The extra groups were checked on    spare check in CI
        global placement, nothing ties the            layouts with spares. Two moved to   on the global
        dense groups to their registers,              where revision B places the coring  placement and in
        and the density floor could fail              registers and the settings gate.    make signoff on
        on the global placement.                      The check runs on the global        the final DEF
                                                      placement in CI; its margins over
                                                      the floor are thin and listed.
RV-5    The plan showed P1 exact at the     Medium    Every branch copy is high from the  branch check in
        end of a frame and in reset, but              cycle after the frame start, and    make bench-rtl,
        not at its start; the queue gate,             ``frame_clear`` comes later, in     12 runs in four
        the gates that open on                        the settling state. The branch      states (packets,
        ``frame_clear`` and the lower                 check asserts at every closed edge  reset, borders,
        reader's copy could need an edge              that ``frame_clear`` is low and     drain, random)
        that a closed branch blocks.                  every gate and register under the
                                                      branch is quiet.
RV-6    The ICGx2 of ``hnr_clock_gate``     Medium    P2 was not built. The macros hang   clock tree report
        in place of a BUFx12 macro leaf               on their store's branch gate, with  (macro arrival at
        changes the macro clock arrival.              their BUFx12 leaf fed one level     SS), sign-off
                                                      above a register leaf of that       timing
                                                      branch as before.
RV-7    The pointer gate's enable           Low       The pointer gate is unchanged. The  sign-off clock
        (``write_valid_q`` or ``stored``              entries gate's enable is two        gating checks
        or reset) loses about 85 ps of                registers and one OR gate.
        budget under P1.
RV-8    The reset value of the branch       Low       The copies have no reset. Each      reset check (four
        copies was not stated; a copy                 takes the frame enable ORed with    states), branch
        reset to 0 would keep its branch              the core reset, so it is high in    check
        closed through reset.                         every reset cycle and one edge
                                                      after.
RV-9    The spares join every netlist       Low       The spare flops' clock, D, SE and   CI flow through
        from the floorplan on, so checks              SI are on tie nets. The floorplan   global placement,
        that never saw them run on them.              check and the scan trace count      equivalence of the
                                                      them apart; equivalence proves the  placed netlist,
                                                      global placement's netlist          floorplan check
                                                      (1,818 points); utilization is
                                                      reported with and without them.
RV-10   The slew fix protects the new       Low       Revision B builds a new tree: its   sign-off clocks
        tree, not the fix method that                 worst clock slew is in run record   check; specification
        made the margin thin.                         revision-b. Section 15.4 asks a     section 15.4
                                                      fix that joins a register to a
                                                      clock leaf to check that leaf's
                                                      slew in its own sign-off before
                                                      it is routed again.
RV-11   The plan's breakdown did not add    Low       The per-unit counts of free flops   make power-breakdown
        up: free flops by unit, hold                  in the plan were estimated from     on release 1.3
        buffers 4,550 against 4,079.                  their power, not counted. The run
                                                      record gives the counts from the
                                                      netlist (4,550 cells named hold in
                                                      release 1.3; 4,079 chains end at a
                                                      register in revision B's first
                                                      layout).
======  ==================================  ========  ==================================  ==================

8. Review of revision C
=======================

Revision C is the 1.25 GHz grade of the block: new base layers with
release 2.0's function, outline, pins and macros, closed at 800 ps at SS
and signed off at the specification's 889 ps as well. Before its RTL and
clock changes were written, their plan went to one reviewer with no part
in it, who was given only the requirements and the plan with its figures:
release 2.0's routed layout timed at 889 and 800 ps in one session with
sign-off's libraries and parasitics, the unchanged RTL synthesized and
placed at 800 ps, and workload runs with other output buffer depths and
extra blend cycles. The plan proposed lanes of seven stages, a division
step with three trial differences, the output buffer depth and the coarse
queue's room from package latencies, and a clock gate for each macro.

The reviewer checked the arithmetic by script (the square split for every
12-bit difference, the division step on 319,200 cases and six stages on
200,000 random cases, the widths) and the figures against the measurement
files. The stage balance, the credit loop, the bank schedule after an odd
latency shift, the macro model under a gated clock, the power and the IR
drop were reasoned about, not run. The findings of the plan review of this
revision come first (RC-1 to RC-6), then the reviewer's (RD-1 to RD-14).

======  ==================================  ========  ==================================  ==================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==================
RC-1    Both lane stages fail at 800 ps,    High      The square and the sum take three   Placed and routed
        and a single cut after the square             stages: two 6 x 6 squares and the   timing by unit
        leaves the square stage at about              cross product of each difference,   (run record
        -60 ps.                                       the row sums, the distance          revision-c), sign-
                                                      (specification, section 16.4).      off slack
RC-2    Added latency without added         High      The engine is not on the credit     Workload figure
        credits lowers throughput: a                  path, because a released pixel was  (sign-off goal),
        divider of one bit a stage adds 6             written into the detail rows        credit check in
        cycles, and an unchanged output               earlier. With 2, 6, 12 and 20       make bench-rtl
        buffer gives about 1,449 cycles               extra blend cycles the workload
        per 1,000 pixels.                             kept 1,268 cycles; only 40 gave
                                                      1,376. The division keeps six
                                                      stages. The credit path (5 + 2 + 2
                                                      cycles) sets the buffer depth in
                                                      the package: 9 entries keep 1,268,
                                                      8 give 1,329.
RC-3    The 800 ps baseline is not sign-    Medium    Release 2.0 was timed again with    make grade-timing
        off's analysis, and the launch-to-            sign-off's libraries and            (run record
        capture difference is mostly                  parasitics: +28.7 ps at 889 ps      revision-c,
        derate.                                       (sign-off +28.8), 573 failing       section 1)
                                                      endpoints and -60.3 ps at 800 ps.
                                                      On the worst path of each unit the
                                                      timer gives 15 to 41 ps of the
                                                      derated difference back as
                                                      shared-path pessimism, and nominal
                                                      skew is 8 to 28 ps.
RC-4    Each configuration's locked         Medium    hazelton_nr_c includes the grade's  Lock check, both
        limits file is named.                         limits file and hazelton_nr_c_1125  sign-offs
                                                      the specification's.
RC-5    A shorter tree moves every port     Medium    The integration notes give the      scripts/lib_arcs.py
        arc; the drop-in claim covers                 mean insertion at each corner and   on views/b and
        footprint, pins and function only.            the change of each port group's     views/c,
                                                      arcs against release 2.0's models.  integration notes
RC-6    The blend has five weighted terms   Low       The plan was corrected.             Placed timing by
        with the 5 x 1 window, not nine.                                                  unit
RD-1    Stages that the plan left           High      Measured after the tree rather      Flow reports by
        unchanged would fail once the tree            than assumed: the netlist built at  stage (run record
        adds its derate and skew: detail              800 ps placed at +0.7 ps with       revision-c, section
        read flags, lane outputs into the             ideal clocks, reached +18.8 ps      3), sign-off slack
        blend, the window paths, the scale            after the tree and +17.0 ps routed
        product and the center weight.                (flow figures), and sign-off reads
                                                      +25.4 ps. No unit needed a cut
                                                      beyond the lanes and the division.
RD-2    The lane split is unbalanced:       High      Synthesis builds each stage to its  make grade-timing
        stage 3 removes about one adder               time, so the stages end near each   on the sign-off run
        level and stage 4 is nearly empty.            other. At 800 ps on sign-off's      (run record
                                                      parasitics the lanes' worst path    revision-c,
                                                      is a row sum at +25.8 ps, the       section 6)
                                                      detail store's read flags +24.1
                                                      ps, the blend +28.6 ps (sign-off's
                                                      own analysis reads +25.4 ps on the
                                                      read flags). The split of stage 2
                                                      into 6 x 6 squares also took the
                                                      square's carry network out of
                                                      stage 2.
RD-3    The buffer formula gives 7          High      The package counts 9 (5 cycles to   Workload figure,
        entries, and 8 already give 1,329             the merge write, 2 through the      credit check in
        cycles per 1,000 pixels.                      output's write stage and register,  make bench-rtl
                                                      2 for the counter and the next
                                                      choice); 9 give 1,268 as 32 did.
                                                      The credit check fails on a
                                                      package that misstates the first
                                                      latency, so a cycle added on the
                                                      release path cannot go unseen.
RD-4    The odd shift of one engine cycle   High      make bench-rtl passes 12 of 12      make bench-rtl,
        was not run bit-exact, and the                runs in four states with            sign-off bench and
        single-port detail macros could               LANE_LATENCY 7, every output word   gatesim
        collide.                                      compared with the model, with the
                                                      wrappers' request assertions
                                                      bound. Sign-off's bench and
                                                      gate-level runs pass.
RD-5    4095 squared needs 24 bits, not     High      Not a fault: release 2.0 stored     borders run (flat
        23.                                           bits 23:2 and 0 of the square,      full-scale fields
                                                      since bit 1 of a square is always   and clipped
                                                      zero. Revision C drops bit 1 of     highlights)
                                                      each 6 x 6 square the same way.
RD-6    The 30 ps in the budget is the      Medium    The timing script now prints the    make grade-timing
        derate of the whole clock path,               shared-path pessimism that the
        shared trunk included.                        timer gives back on each unit's
                                                      worst path (15 to 41 ps); the
                                                      budget's clock item is stated
                                                      after it (specification, section
                                                      16.2).
RD-7    The macro gate makes every macro    Medium    Measured: the tree balances the     make metrics, FF
        one gate late, so the 300 ps aim              gates' clock pins, and the macro    hold in sign-off
        needs a lower register mean.                  pins lie within 10 ps of the
                                                      register mean at every corner.
                                                      Insertion at SS is 288.7 ps and
                                                      skew 21.1 ps with the clock leaves
                                                      aimed at 50 ps (310.4 ps before
                                                      them); both aims are met.
RD-8    The macro gate changes simulation,  Medium    The gate's enable is the chip       Gate bench, reset
        reset, test and equivalence.                  enable ORed with the reset, as      check, scan shift,
                                                      every gate's. The gate bench's      equivalence
                                                      read-gate rule now takes reads at
                                                      the macro gate's free clock, and
                                                      still fails on a wrapper whose
                                                      read flag rises on writes.
                                                      Equivalence 1,827 of 1,827, reset
                                                      5 of 5, scan 16 of 16.
RD-9    Utilization: the plan's 52.9% is    Medium    The 52.9% was the floorplan's       make metrics
        not in its file (54.9% after                  starting figure, the file's 54.9%   (utilization)
        placement), and the added                     the placed one. Revision C's RTL
        registers pass 53.5%.                         started at 53.8%; dropping bit 1
                                                      of the partial squares gave 53.6%,
                                                      and synthesis at high effort
                                                      53.20% (PASS).
RD-10   30.7 mW assumes revision B's        Medium    Confirmed: full load is 31.555 mW   make power,
        energy per cycle with 6% more                 at 800 ps (25.24 pJ a cycle),       pending row
        registers.                                    +1.09 mW in the lanes. Three        list
                                                      attempts aimed at it (clock
                                                      leaves, power-priced synthesis,
                                                      the same without inferred gates);
                                                      the one that met it stopped the
                                                      scan chains and was reverted
                                                      (``revision_c_full_load_power``).
RD-11   Half load and IR drop are missing   Low       make power reports half load        make power, sign-
        from the plan.                                against 60% and 69.5% with the      off IR check
                                                      bound; the grade's sign-off takes
                                                      its activity at 800 ps and 1.67 mW
                                                      a macro.
RD-12   No port slack at 800 ps is given.   Low       Sign-off's port budgets at 320 and  Sign-off timing
                                                      360 ps pass (run record
                                                      revision-c).
RD-13   The division text omits the         Low       Specification section 16.5 states   Equivalence,
        shifted remainder and its bound;              both. 3D is formed in each stage    routed slack of the
        3D could be formed once.                      as a three-operand difference,      division stages
                                                      which adds no register; the
                                                      stages route with positive slack.
RD-14   Figures and references outside the  Low       The plan quoted run records (sign-  -
        cited material; the spares need a             off so-b-final +28.8 ps) and the
        reason.                                       specification; the spares' reason
                                                      is specification section 15.
======  ==================================  ========  ==================================  ==================

9. Review of revision D
=======================

Revision D is release 3.0's block in an outline about 13% smaller, with
clock gates of the project's kind on the register groups that load under an
enable. Before its RTL and floorplan were changed, its plan went to one
reviewer with no part in it, who was given only the requirements and the
plan with its figures, and release 3.0's measurement files: the routed
layout's reports, the power breakdowns at 0.800 ns, the RTL and the netlist
of a synthesis with power priced. The reviewer recomputed the outline
arithmetic, the starting utilization and the channel widths by script,
parsed the priced netlist for its 369 inferred gates and their load
conditions, and took the power at stake under each parent gate from the
breakdown tables. The savings of each fold, the cost of the enable flops
and the effects on density and wire length were reasoned, not run. The
findings of the plan review of this revision come first (RE-1 to RE-5),
then the reviewer's (RF-1 to RF-12), as found, each with what was done.

======  ==================================  ========  ==================================  ==================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==================
RE-1    The new outline cannot keep the     High      Revision D is named an area-        make metrics
        specification's 53%: 53% needs a              recovery derivative that departs    (utilization),
        core of about 31,158 um2, a die               from 53% on purpose                 floorplan check,
        about 2% under release 3.0's.                 (specification, section 17.1);      both sign-offs
                                                      releases 1.0 to 3.0 keep it. The
                                                      utilization check judges revision
                                                      D against its specified 59.3%, and
                                                      the departure is a pending row.
RE-2    The power aim rested on 0.02 mW:    High      The gated RTL was laid out in       make power in both
        31.555 - 0.875 = 30.680 mW.                   release 3.0's outline first:        layouts (run
                                                      31.033 mW, a miss by 0.333 mW,      record revision-d,
                                                      with the gates saving 0.522 mW.     sections 3 and 6)
                                                      Every group is listed with what
                                                      was done. Revision D's routed
                                                      layout gives 30.099 mW.
RE-3    Same-cycle enables lose 99 to 199   Medium    No new gate hangs in series.        Placed and routed
        ps; gates in series lengthen the              Enables known a cycle ahead are     timing, sign-off
        tree.                                         registered; the same-cycle groups   setup, make
                                                      (detail collect and pending,        metrics
                                                      control, input, window newest
                                                      column) are listed in
                                                      specification section 17.5 and
                                                      kept because routed timing meets
                                                      them.
RE-4    Half load is 5 points over its      Medium    The half-load breakdown puts the    make power, make
        bound, and about 1.6 mW clocks in             excess in the clock buffers below   power-breakdown
        gap cycles.                                   the branch gates and in the gates,  (run record
                                                      which a frame keeps open in every   revision-d,
                                                      cycle, and in the tree above them.  section 6)
                                                      The control counters, which ran in
                                                      every frame cycle, are gated
                                                      (0.236 to 0.025 mW at half load).
                                                      Half load is 69.1% against 60% and
                                                      the bound of 64.1%.
RE-5    The density figures were            Low       Three trial outlines, one at a      Run record
        optimistic.                                   ratio of 1.4, judged at global      revision-d,
                                                      route by overflow, the demand map   section 4
                                                      around the window and lanes and
                                                      the slack; the macro arrangement
                                                      was derived again.
RF-1    Revision D breaks requirement 4's   High      As RE-1. The project disagrees      Lock check,
        53% starting utilization, and a               that a configuration claims the     utilization check,
        limits file named the                         53%: neither limits file carries a  pending list
        specification's would either relax            utilization limit. The departure
        it or fail.                                   is the plan's, stated in the
                                                      specification and the README, and
                                                      listed as pending.
RF-2    The routed-logic baseline of        Medium    Accepted. Revision D is judged by   make metrics
        12,360 um2 does not match the                 the utilization check's own         (utilization)
        reports (10,632.7 um2), so the 63%            figures: 59.34% at the start and
        and 66% densities were high.                  61.90% routed (cells and macros
                                                      over the core), 50.1% and 53.9% of
                                                      the free core.
RF-3    Only 10 of 148 load conditions      High      84 gates were added, with enable    make power-
        cover a whole group, so most need             registers only where the condition  breakdown (run
        a new gate and enable flop, about             is known a cycle ahead. The gates   record revision-d,
        0.21 mW.                                      and their enables cost 0.166 mW in  section 3)
                                                      the breakdown. The macro read data
                                                      kept its gate and lost only the
                                                      multiplexer, as the finding
                                                      expected.
RF-4    The named groups hold too little    High      Confirmed in release 3.0's outline  make power on both
        power, and the margin is below the            (31.033 mW). The smaller outline    layouts
        spread between two layouts (0.34              took 0.934 mW more, and revision
        mW).                                          D's routed layout gives 30.099 mW,
                                                      0.601 mW under the target.
RF-5    An enable registered with the core  High      Registers with a reset value load   make bench-rtl
        reset opens its gate one edge                 it through the frame clear or an    (reset, malformed,
        after reset; a state register                 unregistered reset term in their    drain runs), reset
        without its multiplexer then loads            own cycle; only data registers,     check
        its next value.                               which are written before they are
                                                      read, use the registered reset
                                                      term. The mid-traffic reset runs
                                                      of the bench pass.
RF-6    No rule ties the new enables to     Medium    Each new gate has a gating-check    make bench-rtl,
        release 3.0's load conditions.                rule whose valid is the old load    make bench-bad
                                                      condition, and the branch checks
                                                      take the new enable registers. The
                                                      forced-enable copy fails the rule.
RF-7    The half-load excess sits mostly    Medium    Accepted; half load moved from      make power-
        in clock buffers under frame-long             69.3% to 69.1%. The pending row     breakdown
        branch gates.                                 gives both gaps.
RF-8    The plan gives two half-load        Low       The project keeps the bound of its  make power
        bounds.                                       specification, section 12.2 (63.4%
                                                      + 0.366 x idle), as make power
                                                      prints it.
RF-9    The flow printed no overflow, and   Medium    make congestion prints the          Run record
        placed slack differs from sign-               overflow and the demand map; the    revision-d,
        off.                                          chosen outline was taken through    sections 4 and 5
                                                      detail route, with the routed
                                                      slack and DRC recorded.
RF-10   The south pins and the clock        Low       The arrangement is written down     Floorplan check,
        corner constrain the south row.               (specification, section 17.3). The  sign-off routing
                                                      middle south channel is 19.4 um
                                                      between macros for 15.8 um of
                                                      pins, under the 20 um asked; the
                                                      pins route and the floorplan check
                                                      passes.
RF-11   Same-cycle enables are not named    Low       Named in specification section      Specification,
        by group and conflict with                    17.5. Requirement 5 binds the       sign-off setup
        requirement 5.                                stage gates of the distance,
                                                      weighting and merge arithmetic,
                                                      which keep registered enables; the
                                                      load gates of the stores and
                                                      control are not such stages.
RF-12   Spare cells are not mentioned for   Low       57 groups, 48 derived from the      Spare check on the
        revision D.                                   outline and 9 at the registers of   final DEF
                                                      the dense logic (specification,
                                                      section 17.4); 1.70% of cell area,
                                                      every cell within 15.1 um.
======  ==================================  ========  ==================================  ==================

10. Review of revision E
========================

Revision E is release 4.0's block with ten fakeram_256x128 macros, for
stripes of up to 1,040 raw columns. Before its RTL and floorplan were
changed, its plan went to one reviewer with no part in it, who was given
only the requirements and the plan with its figures (specification,
section 18, as drafted before the trial layouts). The reviewer recomputed
the outline, channels, store sizes, counters, throughput, half-load bound,
port budgets and macro power, and reasoned the clock and the testbench
limits from the plan's distances and rates; nothing was run. The findings
of the plan review come first (RG-1 to RG-4), then the reviewer's (RH-1 to
RH-8), as found, each with what was done.

======  ==================================  ========  ==================================  ==================
ID      Failing case                        Severity  Fix or reason                       Covered by
======  ==================================  ========  ==================================  ==================
RG-1    Four stripes of 1,024 do not cover  High      The width cap is 1,040 raw columns  make stripe-check
        a 4,000-column frame: an output               (520 samples, 52 words at ten a     and
        depends on G0 nine plane columns              word). The overlap of 36 columns    stripe-check-bad;
        either side, so stripes overlap by            is derived in specification         borders run at
        36 columns and four of 1,024 cover            section 18.2 and given for every    1,040 and 1,036
        3,988.                                        release in the integration notes.   columns
RG-2    The 20,000-cycle progress limit     Medium    Rejected, as in the plan review:    make bench-rtl and
        would stop wide runs at partial     (reject-  the locked testbench counts every   sign-off's bench,
        load.                               ed)       accepted input word as progress.    12 of 12 runs
                                                      The cases still fit: the longest
                                                      stretch without progress is
                                                      15,791 cycles, in the malformed
                                                      run's two-row frames at 1,040
                                                      columns.
RG-3    The 30.7 mW aim has little room in  Medium    Full load was measured on the       make power on the
        a die 68% larger.                             first trial at 53% before the       trials and on the
                                                      outline was fixed, and on each of   routed layout (run
                                                      the three trials; the outline       record
                                                      with the least power was taken.     revision-e,
                                                                                          sections 2 and 5)
RG-4    Channels sized for the whole macro  Low       The buses cross the macros on M5    Trial layouts at
        buses do not fit the row.                     to M7, and the five channels share  global route:
                                                      the width that the macros leave:    overflow and
                                                      15.48 um at the chosen ratio of     demand map (run
                                                      1.4, over the plan's 14 um because  record
                                                      the core came out 3.6 um wider      revision-e,
                                                      than its estimate. No channel       section 2); the
                                                      edge overflowed, and the route      routed layout
                                                      has no violation.                   (sign-off)
RH-1    Every macro clock pin sits at the   High      The project disagrees with the      make metrics
        far end of the tree, 427 um from              figure: on the released layout the  (clock tree); run
        clk; scaled from release 4.0's                latest sink at SS is 321.7 ps       record
        285.9 ps at 345 um, 354 to 365 ps.            (register mean 304.0 ps), under     revision-e,
        Proposed: mirror the macros so                the 350 ps limit, since the tree's  section 4
        that their clock pins are at the              delay does not grow with distance
        south end.                                    alone. The 300 ps aim is missed by
                                                      21.7 ps; the macro clock pins
                                                      arrive up to 15.7 ps after the
                                                      register mean. Each macro's clock
                                                      gate is fixed under its macro,
                                                      within reach. The orientation
                                                      stays, so that the read data pins
                                                      keep the south end of the edge;
                                                      the mirrored row was not tried.
RH-2    Wide cases have stretches without   Medium    The testbench counts accepted       make bench-rtl,
        transfers near the 20,000-cycle               inputs, scheduled gaps and stalls   12 of 12
        limit.                                        as progress. The longest stretch
                                                      of revision E's cases is 15,791
                                                      cycles.
RH-3    At eight corrections a word, a      Medium    A feeder reads a word only once     Detail store's
        word is complete three coarse                 its writer has passed it (the       read-after-write
        columns after the one first                   readable flags), so a stale word    assertions in
        needed, so the merge could read a             cannot be read; a late word only    every run; the
        stale word.                                   holds the merge. The workload run   workload's
                                                      shows no lost cycle: 1,259 cycles   throughput figure
                                                      per 1,000 pixels, the slot count
                                                      of section 18.1.
RH-4    The 2,900 added bits leave out the  Low       Each trial's core was sized from    Floorplan and
        read registers and the detail                 its own synthesized netlist:        utilization check
        store's collect registers; a core             53.0% at the floorplan.
        sized from the estimate starts at
        53.8%.
RH-5    The plan packs corrections nine to  Low       Eight is kept and stated once, in   make bench-rtl;
        a word and the specification                  specification section 18.4; the     model and RTL
        eight.                                        model has no word format.           agree on every
                                                                                          case
RH-6    At 1,040 columns the upper and      Low       The detail store makes one macro    make bench-rtl;
        lower correction words of a                   access a cycle for all its          the workload's
        column lie in the same macro.                 writers and feeders on one address  throughput figure
                                                      bus, so the two reads never meet
                                                      in a cycle; the section 4 rule
                                                      binds the search store's group
                                                      reads.
RH-7    Stream pins centred on the west     Low       The pins keep their edges, order    Floorplan check,
        and east edges lie level with the             and centring, as release 4.0's      lef-check,
        bottom of the macro row.                      integrators expect. The ratio of    sign-off routing
                                                      1.4 was chosen, where only the top
                                                      three pins of each group (from
                                                      101.1 um up) stand beside an end
                                                      macro's halo, which starts at
                                                      100.3 um, 2.16 um in from the
                                                      edge.
RH-8    The 32-column case of the stripe    Low       The 32-column case keeps all but    make
        check does not say which columns              16 columns at each inner edge and   stripe-check-bad
        it drops.                                     fails on data (5 kept samples
                                                      differ). The reach is 16 raw
                                                      columns at a left inner edge and
                                                      18 at a right one (specification,
                                                      section 18.2).
======  ==================================  ========  ==================================  ==================
