.. ===========================================================================
.. eco2.rst    Run record of ECO 2, coring threshold 0 to 31
.. ===========================================================================

==================================
Run record: ECO 2, release 1.3
==================================

ECO 2 takes the coring threshold *t* from bits 4:0 of the ``CORING``
payload (Hazelton-NR interface, section 3.3). It is a metal-only change on
release 1.2's routed database: it uses only the spare cells of Hazelton-NR
specification, section 15, and new wiring. The RTL, model, generator and
cases are the patch ``eco/coring_range.patch``, which make applies after
``eco/coring.patch`` to a copy of the tree in ``build/hazelton_nr_eco2/tree``.
The change and the spare plan were reviewed before either was built
(design review, section 6).

1. Patch and rectification points
=================================

ECO 1 copied the fan-in cones of every changed register, 197 gates of
kinds that no spare provides. ECO 2 instead finds rectification points
(``scripts/eco_spares.py``). The routed netlist of release 1.2 and the
synthesized netlist of both patches are simulated on the same 2,048 random
states, as in ECO 1, and the new register holds 0 in a known subset of
them. A routed net corresponds to a patched net where both carry the same
values in that subset. Going forward through the fan-in of the register
inputs that differ, a routed net whose gate no longer gives the value of
its patched counterpart is cut from its driver and driven by a copy of the
patched cone. Synthesis maps the copied cones onto the spare kinds alone
(a Liberty file of those kinds, ``SPARE_MAP_RUN`` in ``tools/eco.mk``), and
each mapped gate takes the free spare of its kind nearest the pins that it
reaches. A cut net with eight loads or more takes a spare BUFx4f at their
centre. The mapped cones are checked on the simulated states before any
edit.

============================================  ==========================
Figure                                        Value
============================================  ==========================
Synthesized cells, release 1.1 / both         57,072 / 57,168
patches
Rectification points (compare nets cut from   3: ``eco1__022583_``,
their old drivers)                            ``eco1__039083_``,
                                              ``eco1__046751_``
Register inputs moved                         0
New registers                                 1, ``coring_q[4]`` on
                                              ``spare_22_sdfh_1``
Patched gates in the copied cones             11
Spare gates used                              20 (INV 2, NAND2 5, NOR2 4,
                                              NAND3 1, NOR3 3, AOI21 2,
                                              OAI21 1, AO22 2), one BUFx4f
                                              and two BUFx2 for hold
Distance of a spare from its wanted place     0.7 to 14.8 um
Routed nets shared by the cones               17
Nets that the edits name                      53
============================================  ==========================

The old drivers of the three cut nets stay in place with their outputs
open. ``coring_q[4]`` is ``spare_22_sdfh_1`` of band group 22, on the
clock leaf of ``coring_q[3]`` under the settings gate, and is stitched by
metal right behind ``coring_q[3]`` and ahead of
``u_detail.g_feeder[1].g_entry[1].word[21]``, so both ends of the new
scan link are on one leaf (review E2-3).

A shared net may have twins with the same values, such as the buffered
copies of the reset. The first build took ``net2143`` for the new
register's reset term, a weak reset copy whose driver is 18.9 um from the
spare. That loaded the net, the worst path through it to
``u_output.credit_ok_q`` lost 10.0 ps (110.4 to 100.4 ps), and the
``out_valid`` hold arc of the block moved 10.8 ps against release 1.2's
model at SS. Each shared net now comes from the twin whose driver lies
nearest its readers: ``_015671_``, 5.7 um away. The same path then loses
4.8 ps (to 105.6 ps), and release 1.2's models meet release 1.3's block
within 2.3 ps at SS, 1.7 ps at TT and 1.2 ps at FF.

2. Ceiling of the goals
=======================

The goals of ``signoff/hazelton_nr_eco2.toml`` were set from the patch
before the final run. ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` are 0. The edits name 53 nets: the
17 shared nets, which gain loads, 3 cut nets, the new nets of the cones,
the clock leaf and scan link of the new register, and the tie nets of the
spares used. The two hold buffers of section 3 name 6 more. The routing
session also routes the held nets whose M2 wires lie over the new pins,
22 for this patch. The ceiling on ``nets_rerouted`` is 59 + 22 + 6 = 87,
rounded to 90 (a quarter of the 22 again). The first ceiling, 80, was set
before the hold buffers were needed.

3. Held wiring, clock slew and hold
===================================

The patch's nets are routed in a scratch session in which every other
routed net is held as special wiring (``flow/lib/held_route.tcl``), and
only their wiring is spliced back into the patched DEF
(``scripts/def_splice.py``). A held clock net is never routed again, but
the settings gate's leaf, which the new register joins, is one of the
patch's nets.

The first layout routed that leaf on the signal layers. It came out on M4
and M5 (48 and 16 um) instead of M6 and M7, and its sinks' slew rose from
41.5 to 63.8 ps at TT. Its sign-off, stopped after this result, failed
the clock slew limit at ``u_config.coring_q[2]``: 62.2 ps against 60, on 3
of 14,287 pins. The session now gives clock nets the layers of the tree's
inner levels, M6 and M7 (54 and 20 um): 57.9 ps. A try with M4 to M7, the
layers on which the flow routes clock nets, gave 62.6 ps.

The new leaf timing moved the scan links into ``strength_q[1]`` and
``strength_q[4]`` (review E2-2) to -1.5 and +2.4 ps of hold in the stage's
timing. The stage therefore runs twice from release 1.2's database. The
first pass lists the register inputs under 3 ps of hold, each with the
nearest free spare BUFx2, and the second pass puts ``spare_15_buf_2`` and
``spare_15_buf_1`` (11.3 and 15.6 um away) ahead of them. The stage then
reads setup +16.1 ps and hold +5.1 ps.

81 nets were routed and 69,894 held. ``scripts/wire_diff.py`` on the DEFs
of releases 1.2 and 1.3 finds 54 common nets rewired and 21 new ones,
every one named by the stage, and no other net changed. The stage takes
about 70 s for both passes.

4. The open findings of ECO 1
=============================

Both were traced on release 1.0, release 1.1 and a copy of ECO 1's stage
stopped after its first routing, before the repair round.

The 44 ps setup loss at ``u_output.credit_ok_q``. After ECO 1's routing the
worst path to that register started at ``u_reset.core_reset``: its output
net ``_014027_`` had 8 pins and 106 um of wire (3 pins and 5 um in release
1.0), so the SDFHx1 drove 17.3 fF in 125.8 ps, and the inverter
``rebuffer2143`` behind it drove ``net2143`` with 5 pins and 83 um of wire
(4 pins and 14.9 um) in 85.8 ps. Slack was -44.0 ps. ECO 1's copied cones
had shared these reset nets by value, so the new coring registers far to
the east loaded a weak driver on the credit path. The router did not cause
it. ECO 1's repair round then split ``_014027_`` (0.25 um of wire in
release 1.1). ECO 2 meets the same mechanism on a smaller scale, and the
choice of the nearest twin above limits it to 4.8 ps on a path with
+105.6 ps of slack.

The 7.6 ps shift of ``out_data[15]``. Every net of its path, the clock nets
included, has the same wiring in releases 1.0 and 1.1. The load on
``clock_tap5575`` grew from 28.73 to 31.56 fF and that on the register's
output from 12.44 to 13.50 fF, through coupling: new ECO 1 nets and nets
that the router rewired run within 0.1 um of them on the same layers
(``eco1__022245_`` on M6, ``eco1__055924_`` on M4 and ``net1637`` on M2
beside the output net; ``_002712_``, ``_056664_``, ``eco1__021682_`` and
``eco1__046160_`` beside ``clock_tree5558``). Of the 186 common nets that
ECO 1 rewired, 17 had unchanged pins and were moved by the router alone.
ECO 2 moves no wire that it does not name. Its own new wires still couple
where they pass: two of them (``eco1__046161_`` and ``eco2__16_``, M4) run
beside ``clock_tree5558``, and no changed net lies beside the other nets
of the ``out_data[15]`` path. Against release 1.2's models, release 1.3's
block moves by at most 2.3 ps (``out_data[6]``, SS).

5. Sign-off
===========

``signoff run signoff/hazelton_nr_eco2.toml -j 14 --record`` (run
so-eco2-final, at commit e18ccc0) ends with the lines below; the check
lines between them all read PASS.

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 658 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 662 s
    PASS  slack        36 of 36 items passed, 745 s
    PASS  clocks       10 of 10 items passed, 1609 s
    PASS  mutants      2 of 2 items passed, 2066 s
    PASS  rtl          7 of 7 items passed, 2587 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS hazelton_nr_eco2: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... setup_slack_ns=0.023913 hold_slack_ns=0.003282 ...

The frozen figures as sign-off reports them:

===============  =====  =======
Figure           Value  Ceiling
===============  =====  =======
cells_added      0      0
cells_removed    0      0
cells_resized    0      0
cells_moved      0      0
nets_rerouted    75     90
===============  =====  =======

The worst setup path at SS runs through the new logic, as in release 1.1
it ran through ECO 1's compare. From sign-off's report (func, SS), times
in ns:

.. code-block:: text

    Startpoint: u_config.coring_q[2]$_DFFE_PP_
    Endpoint: u_detail.correction_pending_data[14]$_DFFE_PP_
         3    8.4892    0.1402    0.1593    0.4889 ^ u_config.coring_q[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         2   14.6701    0.1745    0.1335    0.6223 v eco1__067968_/Y (INVx1_ASAP7_75t_R)
         1    1.0431    0.0191    0.0585    0.6808 v eco1__068305_/Y (MAJx2_ASAP7_75t_L)
         2    6.5401    0.0423    0.0383    0.7191 v eco1__068306_/Y (MAJx2_ASAP7_75t_SL)
         1    1.3588    0.0478    0.0345    0.7537 ^ spare_55_aoi21_1/Y (AOI21x1_ASAP7_75t_R)
         1    2.9136    0.0630    0.0431    0.7967 v spare_55_nor3_1/Y (NOR3x1_ASAP7_75t_R)
         1    1.1746    0.0228    0.0608    0.8575 v spare_56_ao22_1/Y (AO22x1_ASAP7_75t_R)
        13    8.8350    0.0315    0.0423    0.8999 v spare_56_bufx4_1/Y (BUFx4f_ASAP7_75t_R)
         8    8.9070    0.0583    0.0690    0.9689 v eco1__090126_/Y (OR2x2_ASAP7_75t_R)
                                            0.0239   slack (MET)

The worst hold is the ``scan_in[1]`` port path of earlier releases, +3.3
ps at FF (+4.5 ps in release 1.2). At SS and TT the worst hold lies at
the settings leaf's registers: +10.8 ps into ``strength_q[0]`` at SS and
+12.9 ps into ``coring_q[2]`` at TT. The six mutant survivors of sign-off's draw on the RTL
with both patches are those of release 1.1 (21, 22, 90, 94, 96 and 98;
Hazelton-NR verification, section 5), and none lies in the coring logic.

6. Before and after
===================

The table compares the three layouts built on one another. Sign-off
figures come from runs so-eco-final2, so-spares-final and so-eco2-final,
the others from the project's scripts on the same layouts (``make power``,
``make metrics``, ``make scan-shift``, ``make reset-xcheck``, the
equivalence targets and the view checks).

=================================  ============  ============  ============
Figure                             Release 1.1   Release 1.2   Release 1.3
=================================  ============  ============  ============
Setup slack, SS                    +23.8 ps      +24.0 ps      +23.9 ps
Hold slack, FF                     +4.4 ps       +4.5 ps       +3.3 ps
Full-load power, TT                28.871 mW     28.888 mW     28.904 mW
Idle / half load / 2 of 5          7.9 / 68.7 /  7.9 / 68.7 /  7.9 / 68.7 /
                                   57.4%         57.4%         57.4%
Clock insertion / skew, SS         312.2 / 47.5  312.2 / 47.6  314.5 / 49.8
                                   ps            ps            ps
SLVT share (spares apart)          5.45%         5.45%         5.45%
Utilization (with spares)          55.64%        55.64%        55.64%
                                                 (56.17%)      (56.17%)
IR drop, worst rail                0.53%         0.53%         0.53%
Throughput, cycles per 1,000 px    1,268         1,268         1,268
Scan shift, chains                 16 of 16      16 of 16      16 of 16
Reset check, outputs known         5 of 5        5 of 5        5 of 5
Equivalence, compare points        1,818         1,818         1,818
View check, own models             within 0.95   within 0.95   within 0.95
                                   ps            ps            ps
Spares used                        -             0 of 1,330    24 of 1,330
=================================  ============  ============  ============

The spares cost 0.017 mW of full load at TT and ECO 2 another 0.016 mW.
The insertion at SS grows by 2.3 ps because the settings gate's leaf, with
its new sink and its wires on M6 and M7, reaches the coring registers
later.

7. Checks not run or not met
============================

- Half-load power stays pending (specification, section 12.2).
- The equivalence job needs the synthesis hints of the design that it
  proves against. Against release 1.1's RTL it gives no proof (exit 2,
  no compare point decided) rather than a counterexample, because the new
  register has no partner there; ``make eco2-equivalence-old`` accepts
  that as the expected failure and fails on a pass or a crash.
