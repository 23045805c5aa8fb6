.. ===========================================================================
.. revision-d.rst    Run record of revision D (release 4.0)
.. ===========================================================================

====================================
Run record: revision D, release 4.0
====================================

Revision D is the area-recovery derivative of release 3.0: the same
function, ports, macros and 1.25 GHz grade in an outline of 29,000 um2
instead of 33,368 um2, with clock gates on the register groups that load
under an enable (specification, section 17). Flow figures below are the
flow's own reports; sign-off figures come from the named sign-off runs.
Power comes from ``make power`` at TT with the testbench's load runs at
0.800 ns. Figures that rest on the macro's typical-only view are estimates.

1. Gated register groups
========================

Release 3.0's RTL was synthesized again with power priced (``-power 1``
beside high effort, as in commit a10cca6), and the 369 inferred gates and
the 5,014 flops behind them were listed from that netlist by register
name. Every group was then gated in RTL with the project's gate or left
with its reason (specification, section 17.5). The RTL changes are
commits ff88701 (search store and macro wrapper), 14a9591 (detail store),
dbd03e3, bd71605 and 1198722 (control, input and window).

The table gives the flop power of each group at full and half load, from
``scripts/gate_group_power.py`` on the instance tables of
``make power-breakdown``: release 3.0's released layout, the gated RTL
laid out in release 3.0's outline (section 3), and revision D's released
layout (section 5).

.. code-block:: text

    Group                                   Bits        3.0 full   half  3.0 outline full   half          D full   half  Revision D
    Search entry words                      1920           0.269  0.174           0.224  0.139           0.223  0.139  8 gates, registered
    Search collect samples                   240           0.112  0.074           0.097  0.062           0.097  0.062  20 gates, registered
    Search completed words, locations        284           0.123  0.080           0.066  0.042           0.066  0.042  collect gates, registered
    Search write locations                    88           0.014  0.009           0.005  0.003           0.005  0.003  8 gates, registered
    Search group position, allocations        88           0.017  0.011           0.011  0.007           0.011  0.007  4 gates, registered
    Search pop and write counts               16           0.024  0.024           0.024  0.024           0.024  0.024  left
    Macro read data                          600           0.222  0.138           0.212  0.132           0.211  0.131  multiplexer removed
    Detail feeder entries                    492           0.106  0.067           0.078  0.049           0.078  0.049  9 gates, registered
    Detail collect slots                     112           0.169  0.107           0.059  0.037           0.059  0.037  9 gates, same cycle
    Detail pending words                     114           0.172  0.109           0.036  0.024           0.036  0.024  2 gates, same cycle
    Detail written words, write pointers     120           0.020  0.013           0.012  0.007           0.012  0.007  4 gates, registered
    Detail read registers                    240           0.039  0.025           0.018  0.011           0.018  0.011  8 gates, registered
    Control counters                         156           0.240  0.236           0.040  0.026           0.040  0.026  9 gates, same cycle
    Control queue samples                     96           0.030  0.019           0.011  0.007           0.011  0.007  8 gates, same cycle
    Input pixel registers                     46           0.099  0.056           0.088  0.059           0.094  0.062  1 gate, same cycle
    Input rows left                           14           0.021  0.011           0.000  0.000           0.000  0.000  1 gate, same cycle
    Window newest samples                    144           0.111  0.071           0.111  0.071           0.110  0.070  4 gates, same cycle
    Window newest sums                        56           0.042  0.027           0.042  0.027           0.042  0.027  the same gates
    Output word                               16           0.030  0.019           0.032  0.020           0.040  0.025  left
    Reduce history column                     32           0.017  0.011           0.017  0.011           0.017  0.011  left
    Total                                                  1.879  1.281           1.184  0.758           1.193  0.764

The flops of the gated groups draw 0.695 mW less at full load. The window's
newest column changes little, because its gate skips only the edge
columns. The macro read data gains no clock power, since its gate was
already exact; only its hold multiplexers went. The control counters fall
from 0.240 to 0.040 mW, at half load as well, since the frame gate that
clocked them opens in every cycle of a frame.

Synthesis of the gated RTL at 800 ps gives 15,142.3 um2 of cells against
15,721.5 um2 for release 3.0 (-579 um2), with 333 flops left behind a hold
multiplexer against 5,097, and 436 clock gates against 352. Every new gate
has a rule in the gating check. ``make bench-rtl`` passes 12 of 12 runs on
the merged RTL with those rules and with the new enable registers in the
branch checks (all ``gating check`` and ``branch check`` lines at 0
failures). ``make bench-bad`` forces the search store's entry gates open in
a copy of the RTL and the gating check fails there:

.. code-block:: text

    gating check: search, 8 gates, 73104 loads, 71302 failures in hazelton_nr_tb.dut.u_search.u_entry_gating_check
    bench-bad: PASS

The same forced-enable test was run once on a gate of each other unit
while the gates were written (detail: 20,832 failures in 32,023 loads of
the workload run; control: 9,213 failures in 27,007 loads).

2. Review
=========

The plan went to one reviewer with no part in it, given only the
requirements and the plan with its figures and release 3.0's measurement
files, before the RTL was written. The findings of the plan review (RE-1
to RE-5) and the reviewer's own (RF-1 to RF-12) are in the design review,
section 9, each with what was done.

3. Gated RTL in release 3.0's outline
=====================================

The gated RTL was laid out first in release 3.0's outline and floorplan
(the flow of commit 37e8473, configuration ``hazelton_nr_c``) to the
routed database, and measured there before the outline changed. Starting
utilization was 51.4%, and the routed worst slack at SS +13.1 ps in the
flow's report.

.. code-block:: text

    Load        Cells mW  Internal Switching   Leakage  Macro mW    Ratio   Limit   Bound  Result
    full load     31.033    18.378    12.574    0.0799     6.521   100.0%  30.7mW       -  MISS
    idle           0.731     0.392     0.242    0.0967     1.289     2.4%   15.0%       -  pass
    half load     21.491    12.714     8.697    0.0807     4.578    69.3%   60.0%   64.3%  MISS
    2 of 5        18.064    10.689     7.295    0.0809     3.930    58.2%       -   51.9%  -

The cell groups of ``make power-breakdown`` at full load, in mW, against
release 3.0's released layout:

======================  ===========  =============  =========
Cell group              Release 3.0  Gated, in 3.0  Change
                                     outline
======================  ===========  =============  =========
Clock tree above gates  0.450        0.523          +0.073
Clock buffers below     5.050        5.021          -0.029
Clock gates             1.452        1.618          +0.166
Flops, free clock       0.090        0.092          +0.002
Flops, gated clock      14.406       13.762         -0.644
Hold buffers            0.312        0.300          -0.012
Logic                   9.796        9.716          -0.080
Total                   31.555       31.033         -0.522
======================  ===========  =============  =========

The gates saved 0.522 mW in the same outline, against the 0.875 mW that
the inferred gates of the priced synthesis saved there. The 84 new gates
and their enable registers cost 0.166 mW, and the clock tree above the
gates grew with the sinks that the new gates add. Full load still missed
30.7 mW by 0.333 mW in release 3.0's outline, so the outline change had to
carry the rest (section 6).

4. Trial outlines
=================

Three outlines were laid out through global route with release 3.0's
netlist (the RTL before the gates), each in its own build folder, with the
flow of revision D at 4 threads: the outline from the die area and ratio,
the macro rows and spare groups by query, and a placement density of 0.72.
The first runs at 29,000 and 30,000 um2 stopped at global route with 810
macro pins off their M4 tracks, because the north row's y was no longer a
whole number of M4 pitches. The floorplan now puts the north row on the
track below the core edge, and the runs were made again.

Each trial was judged by the global route's overflow, by the routing demand
around the window and lanes (``scripts/route_guides.tcl`` and
``scripts/congestion_map.py``, as ``make congestion`` runs them), and by the
worst slack at SS at 800 ps with scan flops, clock gates, OCV and
uncertainty in. The demand ratios count each net once in every gcell that
its guides cover, and the guides are wider than the routes, so the ratios
compare the trials and do not give the use of the tracks.

=========================  ============  ============  ============
Figure                     30,000 / 1.5  29,000 / 1.5  29,000 / 1.4
=========================  ============  ============  ============
Core (um)                  208.49 x      204.61 x      197.53 x
                           136.62        134.46        139.32
Starting utilization       59.4%         61.4%         61.4%
Macro channel              21.6 um       20.9 um       19.4 um
Overflow, end of global    0             0             0
route (tracks)
Tightest area              84%           90%           88%
Demand, core mean          60.8%         62.0%         62.9%
Demand, window and lanes   124.7%        130.9%        126.3%
mean / 95th percentile     / 156.1%      / 163.2%      / 158.6%
Worst slack, placed        +8.2 ps       +1.2 ps       +4.5 ps
Worst slack, global route  +10.5 ps      +10.1 ps      +17.9 ps
=========================  ============  ============  ============

The maps below are drawn from blue (no demand) to red (twice the supply),
with the box of the window and lane registers in white.

.. image:: ../doc/images/revision-d-trial-t30.png
   :alt: Routing demand of the trial at 30,000 um2 and a ratio of 1.5

.. image:: ../doc/images/revision-d-trial-t29.png
   :alt: Routing demand of the trial at 29,000 um2 and a ratio of 1.5

.. image:: ../doc/images/revision-d-trial-t29n.png
   :alt: Routing demand of the trial at 29,000 um2 and a ratio of 1.4

At 29,000 um2 the ratio of 1.4 gives the band between the macro rows
4.9 um more height than 1.5, and the window and lanes less demand; the
30,000 um2 outline has the least demand but gives up the aim. The outline
of 29,000 um2 at 1.4 was chosen and fixed in the specification
(section 17.2) and in the flow's setup: die 201.852 x 143.64 um,
28,994 um2, ratio 1.405.

5. Released layout
==================

The released layout is the one that ``make final`` built in the main build
folder from an empty ``build/hazelton_nr_d/`` at commit 9055cd3, by the
committed flow, at 8 threads. The head and tail of its log and the stage
reports give:

.. code-block:: text

    start 2026-12-25 11:44:59 UTC
    9055cd37e279a7d9e5ddeb6950c7f34f3a90aac3
    ...
    global_place: 210 spare cells in 9 groups at their logic, farthest 4.8 um from its centre
    ...
    exit 0
    end 2026-12-25 11:48:21 UTC

=================  ===========  =================  ===============
Stage              Utilization  Worst setup, SS    Worst hold, FF
=================  ===========  =================  ===============
Floorplan (start)  59.3%        -                  -
Placement          61.3%        -2.9 ps (ideal)    -
Clock tree         62.6%        +20.1 ps           +6.6 ps
Global route       63.0%        +17.2 ps           +7.8 ps
Detailed route     63.0%        +22.0 ps           +3.4 ps
Final              63.0%        +22.0 ps           +3.4 ps
=================  ===========  =================  ===============

The flow times the scan inputs 14 ps early for hold, so its hold figures
include that margin. The router left no violation. ``make congestion`` on
its global route gives no overflow (0 in the final congestion report) and
a demand of 118.5% in the box of the window and lane registers against
59.1% over the core (``doc/images/revision-d-congestion.png``). The
floorplan check passes 98 of 98 rules on the placed layout, with the north
macros 0.024 um below the core edge on their M4 track, and the spare check
passes on the final DEF (1.70% of cell area, every cell within 15.1 um,
the output registers' box holding 3 groups).

Three earlier layouts of revision D were built and not taken:

- Commit 78e0428: the same outline and flow with the per-pair and
  per-entry registers of the stores as unpacked arrays. Its full sign-off
  failed the ``rtl`` check, whose RTL reader read those arrays as memories
  with write ports on several gated clocks (``$mem_v2`` in no Liberty
  file). Commit 128275b wrote them as packed arrays; the RTL check then
  passed 7 of 7 (run so-rtl-check), and bench-rtl 12 of 12.
- Commit 128275b: SIGNOFF PASS at 1.25 GHz (setup +16.0 ps, hold +9.4 ps),
  but the project's spare check failed its density rule on the final DEF:
  with the dense groups at fixed fractions of the core, the output unit's
  registers lay at x 138 to 147 um, 20 um from any group. Commit 00dde59
  adds those groups after global placement at the units' registers.
- Commit 00dde59: SIGNOFF PASS at 1.25 GHz (setup +24.5 ps, hold +7.0 ps,
  IR drop 0.65%), spare check PASS, full load 30.102 mW, but the scan
  inputs' hold at FF was +15.3 ps (``scan_in[13]``, make scan-in-hold),
  8.3 ps over the other paths' +7.0 ps, under the aim of 10 ps. Its
  1.125 GHz sign-off was stopped. Commit 9055cd3 repairs the scan inputs
  with 14 ps of extra margin instead of 10.

6. Power
========

``make power`` on the routed netlist of commit 9055cd3 at 0.800 ns:

.. code-block:: text

    Load        Cells mW  Internal Switching   Leakage  Macro mW    Ratio   Limit   Bound  Result
    full load     30.099    18.023    12.009    0.0680     6.540   100.0%  30.7mW       -  pass
    idle           0.551     0.249     0.219    0.0837     1.289     1.8%   15.0%       -  pass
    half load     20.786    12.431     8.287    0.0687     4.589    69.1%   60.0%   64.1%  MISS
    2 of 5        17.451    10.431     6.950    0.0690     3.939    58.0%       -   51.6%  -

Full load is 30.099 mW, 24.08 pJ a cycle, under the grade's 30.7 mW by
0.601 mW. The cell groups of ``make power-breakdown`` at full load give
where the 1.456 mW against release 3.0 came from, in mW:

======================  ===========  =============  ===========
Cell group              Release 3.0  Gated, in 3.0  Revision D
                                     outline
======================  ===========  =============  ===========
Clock tree above gates  0.450        0.523          0.353
Clock buffers below     5.050        5.021          4.778
Clock gates             1.452        1.618          1.550
Flops, free clock       0.090        0.092          0.089
Flops, gated clock      14.406       13.762         13.765
Hold buffers            0.312        0.300          0.243
Logic                   9.796        9.716          9.322
Total                   31.555       31.033         30.099
======================  ===========  =============  ===========

The gates took 0.522 mW in release 3.0's outline, and the smaller outline
0.934 mW more: its shorter wires and tree cut the clock buffers, the hold
buffers and the logic's switching. The flops of the gated groups draw 1.193
mW at full load against 1.879 mW in release 3.0 (section 1). Three attempts
were aimed at full load: the gates alone in release 3.0's outline (31.033
mW, a miss by 0.333 mW), the gates with the outline of 29,000 um2 at 1.4
(30.340 mW on the layout of 78e0428, 30.269 mW on that of 128275b, 30.102
mW on that of 00dde59), and the released layout (30.099 mW). The target is
met.

Idle is 1.8% of full load (aim 5%). Half load is 69.1%, 9.1 points over
the specification's 60% and 5.0 points over the bound of 64.1% at 1.8%
idle; release 3.0 gave 69.3%. In the half-load run the clock buffers below
the gates run at 76% of their full-load power, the gates at 79% and the
tree above them at 100%, against a busy share of 62.5% (0.5 pixels a cycle
against 0.8 at full load): a frame keeps every branch gate open in every
cycle, so their subtrees run in the gap cycles. The control unit's
counters, which the frame gate clocked in every frame cycle, fell from
0.236 to 0.025 mW at half load with their own gates. The rest needs the
branch gates to close in gap cycles, which revision B's slot gate showed
they do not (run record revision-b, section 4.4). The miss stays in
``signoff/pending`` as ``half_load_power`` with both gaps.

7. Sign-off
===========

Both configurations were signed off on the layout of commit 9055cd3 with
``--record``, one after the other (runs so-d-final and so-d1125-final):

.. code-block:: text

    SIGNOFF PASS hazelton_nr_d: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS hazelton_nr_d_1125: 29 passed; not applicable: frozen, antenna, levels, faults, record

The main figures of the two runs are given below.

=========================  ==================  ==================
Figure                     hazelton_nr_d       hazelton_nr_d_1125
=========================  ==================  ==================
Period                     800 ps              889 ps
Die                        28,994 um2, 1.405   28,994 um2, 1.405
Setup slack, SS            +25.6 ps            +109.6 ps
Hold slack, FF             +7.1 ps             +7.1 ps
Clock latency / skew       265.2 / 27.3 ps     265.2 / 27.3 ps
Worst clock slew, TT       33.4 ps             33.4 ps
Static IR drop             0.65%               0.58%
Standard-cell power        29.753 mW           26.750 mW
Clock share of it          22.1%               22.1%
Mutants caught             29 of 30, 18 of 20  29 of 30, 18 of 20
Coverage, lines/branches   99.6% / 99.3%       99.6% / 99.3%
Throughput                 1,268               1,268
=========================  ==================  ==================

The mutant survivors (20, 93 and 97) are argued in the verification
document, section 5. ``make scan-in-hold`` on run so-d-final gives the scan
inputs +19.3 ps of hold at FF (``scan_in[1]``), 12.2 ps over the other
paths' +7.1 ps. ``make grade-timing`` on the same run passes at both
periods, with the lanes' row sums worst at 800 ps (+24.3 ps).

8. Worst paths
==============

The worst setup and hold paths of the functional mode in sign-off run
hazelton_nr_d (``scripts/path_table.py``), at 800 ps:

.. code-block:: text

    =====  ========  ========  ======================  ======================================================  ======================================================
    Mode   Check     Slack ps  Group                   Start                                                   End
    =====  ========  ========  ======================  ======================================================  ======================================================
    func   setup SS  +25.6     lane arithmetic         g_lane[1].u_lane.stage2_squares[112]$_DFF_P_            g_lane[1].u_lane.stage3_row_sum[44]$_DFF_P_/D
    func   setup SS  +28.9     lane arithmetic         g_lane[2].u_lane.stage2_squares[24]$_DFF_P_             g_lane[2].u_lane.stage3_row_sum[21]$_DFF_P_/D
    func   setup SS  +29.6     detail store and merge  u_detail.correction_written[21]$_DFF_P_                 u_detail.readable[1][1]$_DFF_P_/D
    func   setup SS  +29.8     lane arithmetic         g_lane[1].u_lane.stage2_squares[112]$_DFF_P_            g_lane[1].u_lane.stage3_row_sum[47]$_DFF_P_/D
    func   setup SS  +30.0     lane arithmetic         g_lane[0].u_lane.stage1_difference[93]$_DFF_P_          g_lane[0].u_lane.stage2_cross[94]$_DFF_P_/D
    func   hold FF   +7.1      scan chain link         u_input.older_q[3]$_DFF_P_                              u_input.pix_first_q$_DFFE_PP_/SI
    func   hold FF   +7.3      scan chain link         u_window.g_window[0].sums[71]$_DFF_P_                   u_window.g_window[1].sums[70]$_DFF_P_/SI
    func   hold FF   +7.6      scan chain link         u_config.g_noise[3].g_entry[2].value_q[12]$_DFF_P_      u_config.g_noise[3].g_entry[13].value_q[12]$_DFF_P_/SI
    func   hold FF   +7.7      scan chain link         u_search.g_collect[2].word[50]$_DFF_P_                  u_search.g_collect[3].collect[58]$_DFF_P_/SI
    func   hold FF   +7.8      scan chain link         u_search.g_collect[0].location[2]$_DFF_P_               u_search.g_collect[1].location[2]$_DFF_P_/SI

The worst setup paths are the lanes' row sums and the detail store's read
flags, as in release 3.0, with 25.6 to 30 ps. The clock gates' enable
pins are timed with the other endpoints, so the enables of the gates with
same-cycle conditions (detail collect and pending, control, input, window
newest column) have at least this slack. The worst hold paths are scan links between
neighbouring flops, repaired to the flow's margin of 5 ps.

9. What failed or was not run
=============================

- Three layouts before the released one were not taken (section 5): an
  RTL check error, a spare density miss and a scan-input hold margin of
  8.3 ps against the aim of 10.
- The 1.125 GHz sign-off of the layout of 00dde59 was stopped when that
  layout was dropped; the trials' congestion maps rest on guides, whose
  ratios compare layouts and do not give track use.
- Half load stays at 69.1% (section 6).
- Timing through the macros, macro power and IR drop rest on the macro's
  typical-only view and are estimates.
