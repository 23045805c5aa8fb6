.. ===========================================================================
.. revision-c.rst    Run record of revision C (release 3.0)
.. ===========================================================================

====================================
Run record: revision C, release 3.0
====================================

Revision C is the 1.25 GHz grade of Hazelton-NR: new base layers with
release 2.0's function, outline, pins and macros, closed at 800 ps at SS
with hold at FF (``signoff/hazelton_nr_c.toml``), and the same routed
layout signed off at the specification's 889 ps
(``signoff/hazelton_nr_c_1125.toml``). Flow figures below are the flow's
own reports (``build/hazelton_nr_c/reports/``); sign-off figures come from
the named sign-off runs. Power comes from ``make power`` at TT with the
testbench's load runs at 0.800 ns.

1. Release 2.0 at both periods
==============================

``make grade-timing GRADE_RUN=build/so-b-final`` timed release 2.0's
routed layout in one session with sign-off's SS libraries and extracted SS
parasitics, the committed SDC (5% derates, 10% on the macros), OCV,
propagated clocks and 27 ps of uncertainty, first at 889 ps with 355/400 ps
port budgets and then at 800 ps with 320/360 ps.

.. code-block:: text

    period 889 ps (input 355 ps, output 400 ps): 0 failing endpoints, WNS 0.0 ps, TNS 0.00 ns
      worst path: u_blend.stage1_product[60] -> u_blend.stage2_second_sum[19], slack 28.7 ps
    period 800 ps (input 320 ps, output 360 ps): 573 failing endpoints, WNS -60.3 ps, TNS -14.54 ns
      unit         endpoints     WNS ps     TNS ns
      blend              106      -60.3      -2.97
      control              3      -51.9      -0.14
      input                6      -43.0      -0.14
      lanes              401      -59.5     -10.18
      merge                3      -21.4      -0.03
      output               4      -32.5      -0.07
      reduce              10      -38.8      -0.26
      row stores          35      -57.3      -0.65
      window               5      -29.1      -0.09

At 889 ps the session reads +28.7 ps where sign-off gave +28.8 ps. The
table below splits the clock part of each unit's worst path at 800 ps:
launch and capture clock arrival with the derates, the shared-path
pessimism that the timer gives back, and the arrivals with the clock
network's derates set to 1.

==========  ======  ======  =======  ======  ========  ==========
Unit        Slack   Launch  Capture  Skew    Given     Nominal
            ps      ps      ps       ps      back ps   skew ps
==========  ======  ======  =======  ======  ========  ==========
Blend       -60.3   314.8   266.1    48.7    32.0      19.7
Control     -51.9   312.0   267.1    45.0    35.6      16.1
Input       -43.0   325.7   268.6    57.1    15.0      27.5
Lanes       -59.5   315.7   266.4    49.3    31.9      20.3
Merge       -21.4   317.8   267.4    50.4    40.9      21.2
Output      -32.5   313.6   271.0    42.6    15.0      13.4
Reduce      -38.8   313.0   261.1    51.9    35.2      23.2
Row stores  -57.3   317.0   279.1    37.9    26.4       8.1
Window      -29.1   310.1   261.6    48.5    33.4      19.9
==========  ======  ======  =======  ======  ========  ==========

Most of the derated launch-to-capture difference is given back as the
pessimism of the shared clock path, so what a path loses to the clock (the
difference less what is given back, 9 to 42 ps) is close to its nominal
skew (8 to 28 ps) in seven of the nine units. The input and output paths
lose 42.1 and 27.6 ps against 27.5 and 13.4 ps of nominal skew. The specification's stage budget
(section 16.2) counts about 30 ps for it. The tree's aims stay at 300 ps
of insertion and 60 ps of skew.

2. Review
=========

The plan of the RTL and clock changes, with the figures of section 1, of
the unchanged RTL synthesized and placed at 800 ps (+6.9 ps with ideal
clocks, starting utilization 52.9%) and of workload runs with other output
buffer depths, went to one reviewer before the RTL was written. The
findings, with what was done with each and the run that covers it, are in
the design review, section 8 (RC-1 to RC-6, RD-1 to RD-14).

3. Changes and their figures
============================

The RTL changes are in specification section 16 (commits a084c09 and
baa8415): lanes of seven stages with the square split into two 6 x 6
squares and a cross product, row sums and the distance; a division step
with three trial differences; the output buffer depth and the coarse
queue's room from the package; a clock gate for each macro. The flow
changes: macro clock pins as sinks of their gates (b390ae4), synthesis at
high effort (eab116f) and clock leaves aimed at 50 ps of slew (58c65ea).
The released layout is that of commit 92a9d82. Each layout below was built
from synthesis to the routed database at 800 ps. The released layout's own
flow ran in an experiment folder on the working tree of the leaves trial,
before 58c65ea and 92a9d82 were committed, and its database was copied
into the main build. That folder is gone, so its flow log is not kept; the
clean-clone ``make signoff`` of f7b7220 (run record release-3.0) rebuilt
the layout from the committed files and wrote a final DEF equal to it.

=====================  =========  =========  =========  =========  =========
Figure                 Unchanged  a084c09    baa8415,   92a9d82    Power
                       RTL                   high       (leaves    priced
                                             effort     50 ps),    with the
                                                        released   leaves
                                                                   (58c65ea,
                                                                   rejected)
=====================  =========  =========  =========  =========  =========
Synthesis area, um2    15,648     15,898.8   15,721.5   15,721.5   15,334.8
Start utilization      52.9%      53.78%     53.20%     53.20%     51.99%
Placed WNS, ideal      +6.9 ps    +2.7 ps    +0.7 ps    +0.7 ps    -
After the tree         -          +15.8 ps   +20.8 ps   +18.8 ps   -
Routed WNS (flow)      -          +18.6 ps   +17.6 ps   +17.0 ps   +12.4 ps
Routed hold (flow)     -          +8.2 ps    +8.4 ps    +8.6 ps    +9.1 ps
Full load at 800 ps    -          -          31.898 mW  31.555 mW  30.615 mW
Scan shift             -          16 of 16   16 of 16   16 of 16   0 of 16
=====================  =========  =========  =========  =========  =========

Placement is timed with the scan flops swapped in, the clock gates, OCV
and uncertainty, and ideal clocks, and every layout reached routing with
positive slack, within 5% of the period from the first.

Three trials were not taken. Two 28 x 8 scale products in place of four
28 x 4 (fewer registers) missed the synthesis estimate by 31 ps in the
product stage (RTL not committed). LVT clock gates in place of RVT ones
gave the flow's clock estimate a mean of 290.1 ps and a latest sink of
301.4 ps against 285.6 and 298.9 ps, so they shortened nothing.
Power-priced synthesis (section 5) inferred clock gates that stop the scan
chains.

4. Clock tree
=============

``make metrics`` on the released layout, with parasitics extracted from
the routed DEF:

.. code-block:: text

    clock_tree_SS: PASS insertion 288.7 ps (at most 350), skew 21.1 ps (at most 80), min 267.5 ps;
      worst macro u_search.u_bank_3.ram/clk 287.4 ps (+9.7 from the register mean);
      latest register u_detail.u_bank_3.request_write$_DFF_P_/CLK 288.7 ps; 14296 sinks
    clock_tree_TT: PASS insertion 220.0 ps, skew 18.3 ps, min 201.8 ps
    clock_tree_FF: PASS insertion 182.6 ps, skew 17.3 ps, min 165.3 ps

Insertion at SS fell from 339.9 ps in release 2.0 to 310.4 ps with the
macro gates (layout of baa8415) and to 288.7 ps with the clock leaves
aimed at 50 ps, so both aims, 300 ps and 60 ps, are met. The macro clock
pins sit within 10 ps of the register mean at every corner, against +36.1
ps for release 2.0's search macro u_search.u_bank_2, whose leaf buffer was
fed from 126 um away. Each macro is clocked through its own gate, which the
tree builder balances as an ordinary sink, and the flow's macro clock reach
is back at 100 um as a check on the gates' places. The register mean at SS
is 277.7 ps (303.8 ps in release 2.0), and the latest sink is a register.

The power-priced layout, which was not taken (section 5), had read 316.7 ps
and 44.2 ps of skew.

5. Power
========

``make power`` on the final routed netlist at 0.800 ns:

.. code-block:: text

    Load        Cells mW  Internal Switching   Leakage  Macro mW    Ratio   Limit   Bound  Result
    full load     31.555    19.014    12.467    0.0741     6.542   100.0%  30.7mW       -  MISS
    idle           0.648     0.338     0.219    0.0907     1.289     2.1%   15.0%       -  pass
    half load     21.859    13.143     8.641    0.0748     4.591    69.3%   60.0%   64.2%  MISS
    2 of 5        18.318    11.036     7.207    0.0751     3.941    58.1%       -   51.7%  -

Full load is 31.555 mW, 25.24 pJ a cycle against release 2.0's 24.55 pJ
(27.615 mW at 889 ps), so the grade's 30.7 mW is missed. On the layout of
baa8415 full load was 31.898 mW. Its breakdown (``make power-breakdown``)
against release 2.0's, scaled to 800 ps, put the difference in the lanes
(+1.09 mW: gated flops +1.68, clock buffers below the gates +0.46, logic
-1.18) and the window (+0.33 mW), with the shorter output buffer at
-0.25 mW. The lanes' new registers (the split squares and the row sums)
clock in every cycle at full load. Three attempts were aimed at full load:

=========================================  ===========  ==========  ==============
Attempt                                    Full load    Change      Taken
=========================================  ===========  ==========  ==============
Layout of baa8415                          31.898 mW    -           -
1. Clock leaves aimed at 50 ps (58c65ea)   31.555 mW    -0.343 mW   Yes
2. Synthesis with power priced (a10cca6)   30.859 mW    -1.039 mW   No, scan
   with the leaves as well (58c65ea)       30.615 mW    -1.283 mW   No, scan
3. The price with clock gating turned off  31.490 mW    -0.065 mW   No
   (beside the leaves)                                  (from 1)
=========================================  ===========  ==========  ==============

The second attempt met the target, but its netlist held 369 clock gates
that synthesis had inferred on 5,014 register bits, with their test enable
tied low and no reset term. The scan shift of its routed netlist failed all
16 chains with unknown values at ``scan_out``, and the project's gates must
take ``scan_en`` and the reset (specification, section 6.2), so it was
reverted (92a9d82). The bits it gated are the candidates for more clock
gates in RTL: 1,920 in the search store's entries, 492 in the detail
store's feeders, 480 in the search store's collect registers and 144 in the
window's samples. Without gating the price saved 0.065 mW and raised the
starting utilization to 53.6%. The miss stands in ``signoff/pending`` as
``revision_c_full_load_power`` with these attempts.

The instance table of ``make power-breakdown`` on the released layout puts
the first three of those groups at 0.269 mW (the search store's 1,920
entry flops), 0.106 mW (the detail store's 492 feeder flops) and 0.236 mW
(the search store's 524 collect flops, the 480 bits above among them) at
full load, against 7.205 mW for the 3,102 flops of the four lanes. No such
gate was built or measured in this revision.

Correction (release 4.0). An earlier text of this section, from commit
fa4200f, concluded from the flop power of those three groups (0.611 mW)
that gates on the candidate groups could not make up the 0.855 mW of the
miss. That conclusion does not follow from the measurements above.
Attempts 2 and 3 measured the gating itself at equal clock leaves: the
price with the inferred gates drew 30.615 mW and the same price without
them 31.490 mW, so the 369 gates saved 0.875 mW, more than the miss. The
saving exceeds the flop power of the three groups because a gated bit also
drops its hold multiplexer, the clock buffers below a gate run only when
it opens, and 1,978 of the 5,014 gated bits lie outside the named groups.
Revision D builds those gates in RTL (run record revision-d).

The half-load ratio is 69.3% against the specification's 60% and release
2.0's 69.5%; the bound of specification section 12.2 at 2.1% idle is
64.2%. It stays pending (``half_load_power``). Idle is 2.1% of full load,
within the aim of 5%.

6. Sign-off
===========

Both configurations were signed off on the layout of commit 92a9d82 with
``--record``, one after the other (runs so-c-final and so-c1125-final;
their reports are in the sign-off folders of those names, and their console
logs were the third of each name, since the first two sign-offs of each
configuration were of the layout of baa8415, rows so-c-final1 and
so-c1125-final1, and of a run that was stopped, section 8):

.. code-block:: text

    SIGNOFF PASS hazelton_nr_c: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS hazelton_nr_c_1125: 29 passed; not applicable: frozen, antenna, levels, faults, record

The main figures of the two runs are given below.

=========================  ==================  ==================
Figure                     hazelton_nr_c       hazelton_nr_c_1125
=========================  ==================  ==================
Period                     800 ps              889 ps
Setup slack, SS            +25.4 ps            +113.1 ps
Hold slack, FF             +8.1 ps             +8.1 ps
Clock latency / skew       265.5 / 22.0 ps     265.5 / 22.0 ps
Worst clock slew, TT       33.7 ps             33.7 ps
Static IR drop             0.54%               0.49%
Standard-cell power        31.208 mW           28.058 mW
Clock share of it          21.9%               21.9%
Mutants caught             28 of 30, 17 of 20  28 of 30, 17 of 20
Coverage, lines/branches   99.6% / 98.6%       99.6% / 98.6%
=========================  ==================  ==================

The standard-cell power of sign-off comes from the workload run at each
configuration's period, with 1.67 and 1.5 mW a macro for the IR drop. The
mutant survivors are release 2.0's five (22, 23, 94, 96, 98), argued in
the verification document, section 5. ``make grade-timing`` on run
so-c-final gives each unit's worst slack at 800 ps with sign-off's
parasitics. Its worst figure, +24.1 ps on the detail store's read flags, is
1.3 ps below sign-off's +25.4 ps on the same path, because this script
times the whole block with the grade's constraints in a session of its own
and is a few picoseconds more pessimistic than sign-off's analysis (as its
+20.3 ps against +28.8 ps on release 2.0 at 889 ps showed):

.. code-block:: text

    period 800 ps (input 320 ps, output 360 ps): 0 failing endpoints
      unit           failing   worst ps
      blend                0       28.6
      control              0       29.6
      input                0       67.6
      lanes                0       25.8
      merge                0       40.6
      output               0       61.1
      ports                0       67.9
      reduce               0       40.5
      row stores           0       24.1
      window               0       53.8

The project's scripts on the same layout: equivalence of the routed
netlist 1,827 of 1,827 points, the changed netlist of ``make
equivalence-bad`` 1 point different (exit 1), scan shift 16 of 16 chains
(2 of 892 and 14 of 893 flops), reset 5 of 5 outputs known on the RTL and
the netlist, SLVT 5.21% (3,451 of 66,274 logic cells), utilization
53.20% at the start and 55.56% routed (56.10% with the spares), view
checks within 0.95 ps at SS, 0.36 ps at TT and 0.53 ps at FF, the LEF's
pins equal to release 2.0's, and the spare check PASS (1.60%, worst cell
17.3 um from a group).

7. Worst paths
==============

The worst setup and hold paths of the functional mode in sign-off run
hazelton_nr_c (``scripts/path_table.py``), at 800 ps:

.. code-block:: text

    =====  ========  ========  ======================  ========================================================  =====================================================
    Mode   Check     Slack ps  Group                   Start                                                     End
    =====  ========  ========  ======================  ========================================================  =====================================================
    func   setup SS  +25.4     detail store and merge  u_detail.upper_read[0][3]$_DFFE_PP_                       u_detail.readable[1][0]$_DFF_P_/D
    func   setup SS  +26.1     lane arithmetic         g_lane[3].u_lane.stage2_cross[1]$_DFF_P_                  g_lane[3].u_lane.stage3_row_sum[22]$_DFF_P_/D
    func   setup SS  +26.1     lane arithmetic         g_lane[1].u_lane.stage2_squares[112]$_DFF_P_              g_lane[1].u_lane.stage3_row_sum[50]$_DFF_P_/D
    func   setup SS  +26.4     lane arithmetic         g_lane[3].u_lane.stage2_squares[156]$_DFF_P_              g_lane[3].u_lane.stage3_row_sum[74]$_DFF_P_/D
    func   setup SS  +29.1     blend division          u_blend.stage10_strength[3]$_DFF_P_                       u_blend.out_result[11]$_DFF_P_/D
    func   hold FF   +8.1      scan chain link         g_lane[2].u_lane.stage2_pixel[2]$_DFF_P_                  g_lane[3].u_lane.stage3_pixel[11]$_DFF_P_/SI
    func   hold FF   +8.3      scan chain link         u_config.g_noise[3].g_entry[3].value_q[7]$_DFF_P_         u_config.g_noise[2].g_entry[10].value_q[3]$_DFF_P_/SI
    func   hold FF   +8.4      scan chain link         g_lane[2].u_lane.stage1_level$_DFF_P_                     g_lane[3].u_lane.stage3_pixel[7]$_DFF_P_/SI
    func   hold FF   +8.4      scan chain link         u_config.g_noise[2].g_entry[11].value_q[9]$_DFF_P_        u_config.g_noise[2].g_entry[10].value_q[9]$_DFF_P_/SI
    func   hold FF   +8.5      scan chain link         u_config.g_noise[3].g_entry[3].value_q[6]$_DFF_P_         u_config.g_noise[2].g_entry[10].value_q[0]$_DFF_P_/SI
    =====  ========  ========  ======================  ========================================================  =====================================================

The worst setup paths are the detail store's read flags and the lanes' row
sums, each with about 25 ps, and the blend's strength stage. The worst hold
paths are scan links between neighbouring flops, repaired to the flow's
margin of 5 ps and reading 8 ps at sign-off; the scan inputs' own hold is
+19.1 ps at ``scan_in[11]`` (``make scan-in-hold`` in the clean-clone run of
run record release-3.0; its first run in the working build failed, because
it was started before the sign-off folder that it reads was written).

8. Runs that failed or were not made
====================================

- The first sign-off of revision C's layout (so-c1) failed the coverage
  check: the gate bench's macro check read requests at the macro's own
  clock pin, which a gated macro clock leaves without an edge before a lone
  read. The check moved to the macro gate's free clock (4cbf211). That run
  was stopped when the RTL of the working tree changed under it.
- A rebuild of the first layout's stages started while that sign-off ran,
  because a make target found the RTL changed; it was stopped, and the
  sign-off was run again on a new layout.
- A ``hazelton_nr_c`` sign-off started on the power-priced layout was
  stopped after its macro check, when that layout was rejected for scan.
- The first ``make power`` at 800 ps failed: the window's end fell on a
  whole nanosecond (59a82c7).
- The clean-clone ``make signoff``, the ``--release`` runs and the
  ``make releases`` run are recorded in run record release-3.0.
