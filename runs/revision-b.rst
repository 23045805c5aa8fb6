.. ===========================================================================
.. revision-b.rst    Run record of revision B (release 2.0)
.. ===========================================================================

===================================
Run record: revision B, release 2.0
===================================

Revision B is a new base-layer revision of Hazelton-NR with release 1.3's
function, outline, pins, macros and limits. It recovers standard-cell
power and is released as 2.0, with the sign-off configuration
``signoff/hazelton_nr_b.toml``. Every power figure below comes from
``make power`` on the routed netlist of the named commit, at TT with the
activity of the testbench's workload, idle, half and quarter runs, and
every breakdown from ``make power-breakdown`` on the same activity.

1. Fold of ECO 1 and ECO 2
==========================

Commit e3449e3 applies ``eco/coring.patch`` and ``eco/coring_range.patch``
to rtl/, model/, the case generator, tb/ and tests/cases/. The folded tree
was compared with the copy that ``make eco2-tree`` writes at commit
2a97655 (a worktree of that commit, ``diff -r`` without build/ and .git/):
the two trees are equal. The copy's configuration, which the copy target
writes beside the tree, differs from ``design.json`` only in the paths that
it rewrites, as the excerpt shows.

.. code-block:: text

    $ diff design.json build/hazelton_nr_eco2/design.json   (at 2a97655)
    4,19c4,19   "rtl/hnr_pkg.sv", ...         "build/hazelton_nr_eco2/tree/rtl/hnr_pkg.sv", ...
    37c37       "tb/hazelton_nr_tb.sv"        "build/hazelton_nr_eco2/tree/tb/hazelton_nr_tb.sv"
    41c41       "tests/cases"                 "build/hazelton_nr_eco2/tree/tests/cases"
    45,56c45,56 "+test=workload", ...         "+test=workload +cases=build/hazelton_nr_eco2/tree/tests/cases/", ...
    59,60c59,60 "doc/interface.rst", "model/hnr_model.py"   (the same under build/hazelton_nr_eco2/tree/)

tb/ then equals the locked testbench, and sign-off's lock check passes 2 of
2 items. The patches, the configurations of releases 1.1 to 1.3 and their
make files left main. ``make releases`` (mk/releases.mk) rebuilds releases
1.0 to 1.3 from commit 2a97655 in a worktree under build/, and main's
``make signoff`` runs it beside revision B (section 8).

The first layout of the folded source (commit e3449e3, the flow of release
1.0) gave 28.933 mW at full load, an idle ratio of 7.9%, 68.8% at half load
and 57.5% at 2 of 5, the figures of release 1.3 within 0.1%.

2. Breakdown of release 1.3
===========================

The table gives release 1.3's standard-cell power by cell group, from
``make power-breakdown`` on its routed layout (sign-off run so-eco2-final).
Tree buffers are the clock buffers between ``clk`` and the first gate, free
flops have no gate on their clock, and switching power is counted at a
net's driver.

===================  ========  =========  =========  =========
Group                Cells     Full, mW   Idle, mW   Half, mW
===================  ========  =========  =========  =========
Tree buffers         220       1.742      1.742      1.742
Buffers under gates  683       3.106      0.003      2.007
Clock gates          349       0.975      0.142      0.737
Free flops           239       0.395      0.329      0.515
Gated flops          14,047    12.233     0.019      7.951
Hold buffers         4,550     0.501      0.001      0.321
Spares               1,330     0.009      0.000      0.006
Logic                45,201    9.943      0.059      6.587
Total                          28.905     2.294      19.866
===================  ========  =========  =========  =========

At idle 1.742 of 2.294 mW were tree buffers. Their 220 buffers fed only 157
root-level gates, the 239 free flops and the ten macro clock leaves; 102
leaf buffers drove only gates, 64 of them a single gate, because the
balanced tree reached every gate and the enable register beside it. At
full load the lanes took 13.1 mW, the window 4.06, the search rows 3.44,
the blend 2.95 and the detail rows 2.26 mW, and the largest causes were
the gated flops' clock pins (10.4 mW of internal power behind gates open in
98.6% of the window), the lane flops sized up by repair, a lane-side copy
of the window (271 flops) and the scale carried through three stages of
every lane, and 4,550 hold buffers on flop-to-flop paths between sibling
gated branches (0.50 mW).

3. Review
=========

The plan of the power changes and of the spare placement was reviewed
before either was written (Hazelton-NR design review, section 7). Its
estimates for branch gates and gated macro clocks were an idle ratio of
2.5 to 3.7%, 68.3 to 68.6% at half load and 28.5 to 28.9 mW at full load.
Its high finding, RV-1, was that no change of the plan lowers the half-load
ratio, because a frame is in flight in every cycle of the half run.

4. Power changes
================

Each change was laid out and measured on its own. The table gives the
results in order, each row on top of the one before.

======  ==========================================  ========  ========  =========  ========  ========
Commit  Change                                      Full mW   Idle      Half       2 of 5    Idle mW
======  ==========================================  ========  ========  =========  ========  ========
(1.3)   Release 1.3, so-eco2-final                  28.904    7.9%      68.7%      57.4%     2.28
e3449e3 Fold, flow of release 1.0                   28.933    7.9%      68.8%      57.5%     2.291
65b45ad Branch gates (attempt 1)                    29.576    2.0%      69.1%      57.8%     0.603
f713ca6 Delay cells for hold, power priced (att. 2) 28.431    2.1%      69.2%      58.0%     0.589
e24f7ad Lanes from the index stage, shared scale    27.444    2.0%      69.4%      58.3%     0.545
        (attempt 3)
e24f7ad With the spares before global placement     27.615    2.1%      69.5%      58.3%     0.591
======  ==========================================  ========  ========  =========  ========  ========

The next table gives the full-load breakdown of each step by cell group, in
mW.

===================  ========  ========  ========  ========  ========
Group                e3449e3   65b45ad   f713ca6   e24f7ad   final
===================  ========  ========  ========  ========  ========
Tree buffers         1.729     0.405     0.422     0.363     0.422
Buffers under gates  3.143     4.792     4.488     4.213     4.385
Clock gates          1.021     1.217     1.217     1.201     1.194
Free flops           0.398     0.083     0.081     0.082     0.083
Gated flops          12.155    12.746    12.232    11.436    11.463
Hold buffers         0.486     0.473     0.266     0.246     0.261
Logic                10.001    9.860     9.725     9.903     9.808
Total                28.933    29.576    28.431    27.444    27.615
===================  ========  ========  ========  ========  ========

4.1 Branch gates
----------------

Commit 65b45ad hangs the reduce, window, lane, blend and merge units and the
two row stores on a branch gate each, opened by the unit's copy of the
frame enable ORed with the core reset. The units' clock gates, macro
wrappers and valid, grant and enable registers take their clock from it;
the output's 31 entry gates hang on one gate opened by a write, and the
control unit's queue gate on its frame gate. The tree above the gates fell
from 205 to 65 buffers and the free flops from 239 to 52, so idle power
fell from 2.291 to 0.603 mW (7.9% to 2.0%). At full load the gated subtrees
grew by 301 buffers, because each branch subtree is balanced to its
deepest child, and repair sized up lane flops (SDFHx4 from 25 to 119), so
full load rose by 0.643 mW. Half load rose too, as the review predicted.

4.2 Delay cells and priced power
--------------------------------

Commit f713ca6 lets hold repair use the kit's HB delay cells, which the
flow's small-drive don't-use pattern had barred, and has every layout
stage price standard-cell power, since repair spent power freely on paths
that met timing. Hold buffers fell from 0.473 to 0.266 mW, gated flops from
12.746 to 12.232 mW and the buffers under gates from 4.792 to 4.488 mW:
1.145 mW in all at full load.

4.3 Lanes from the index stage
------------------------------

Commit e24f7ad removes the lane-side copy of the window: the lanes take the
window from the index stage, and the window delays the noise scale by one
register to the lanes' second stage, where each lane keeps its own copy for
the multiply. That removes 271 + 128 - 16 flops that were clocked in every
engine cycle, and 0.987 mW at full load. The bench runs give the same
output words, and the center delay line now starts at the index stage.

4.4 Half load
-------------

The half-load ratio moved from 68.8% to 69.5% over these steps while the
bound of section 12.2 fell from 66.3% to 64.2% with the idle ratio. The
excess over equal energy per pixel grew from 0.73 to about 1.45 mW: the
branch gates are open in every cycle of a frame, so their subtrees now run
in every cycle of the half-load frame, as the tree above the gates did
before, while they stop at idle.

The change that the review asked for, a gate on the control unit's slot
state opened a cycle ahead from registered state, was written and
simulated but not laid out. In the half run the enable (a waiting pixel
next cycle, an edge push, an ended frame, a coarse sample, or a slot in
this cycle) was high in all 31,556 running cycles, since every idle engine
cycle follows a slot or precedes a pixel, so the gate would have saved
nothing. The half-load target of 67.0% is missed after the three attempts
above and stands in ``signoff/pending`` with this cause.

5. Sign-off
===========

``signoff run signoff/hazelton_nr_b.toml --record`` ran on the layout of
commit e24f7ad with the spares placed before global placement (run
so-b-final, 42 minutes on a loaded machine) and recorded its row in
``runs/signoff.csv``. Its summary lines follow.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 148 s
    PASS  placement    4 of 4 items passed, 151 s
    PASS  size         2 of 2 items passed, 156 s
    PASS  structure    6 of 6 items passed, 178 s
    PASS  bench        15 of 15 items passed, 191 s
    PASS  grid         7 of 7 items passed, 257 s
    PASS  macros       7 of 7 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  crossings    4 of 4 items passed, 434 s
    PASS  equiv        6 of 6 items passed, 677 s
    PASS  electrical   13 of 13 items passed, 734 s
    PASS  parasitics   3 of 3 items passed, 739 s
    PASS  slack        36 of 36 items passed, 749 s
    PASS  corners      11 of 11 items passed, 751 s
    PASS  lvs          7 of 7 items passed, 786 s
    PASS  gatesim      24 of 24 items passed, 1385 s
    PASS  exceptions   3 of 3 items passed, 1529 s
    PASS  clocks       10 of 10 items passed, 1531 s
    PASS  sdc          20 of 20 items passed, 1531 s
    PASS  constrained  19 of 19 items passed, 1531 s
    PASS  drc          3 of 3 items passed, 1735 s
    PASS  routing      6 of 6 items passed, 1744 s
    PASS  mutants      2 of 2 items passed, 1768 s
    PASS  power        3 of 3 items passed, 1832 s
    PASS  ir           2 of 2 items passed, 2074 s
    PASS  rtl          7 of 7 items passed, 2169 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hazelton_nr_b: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures include setup +28.8 ps at SS, hold +8.7 ps at FF, a worst
clock slew of 31.9 ps, a clock skew of 35.2 ps, IR drop 0.53%, DRC 0 and
the computed goals ``stdcell_power_mw`` 27.307 and ``stdcell_clock_share``
0.216 on sign-off's own workload. For release 1.3 the recorded run
so-eco2-final gave 28.578 mW and 0.200 from the same formulas (power_mw
75.365 less macro_power_mw 46.786, and clock_power_mw 5.723).

The project's scripts on the same layout: equivalence of the routed netlist
1,851 of 1,851 points, scan shift 16 of 16 chains, reset check 5 of 5 on the
RTL and the netlist, spare check PASS (1.62% of the cell area, worst cell
17.1 um from a group), SLVT 3.69%, insertion 339.9 ps and skew 46.3 ps at
SS, utilization 52.79% at the start and 55.00% routed (55.54% with the
spares), view check within 0.94 ps at every corner, and the abstract's
pins equal to release 1.3's (``make lef-check``).


6. Worst paths
==============

``scripts/path_table.py`` gives the worst paths of the sign-off run by
group. The worst setup paths are in the blend's division and the lanes'
squares, as in release 1.3. The worst hold paths are scan links and a
macro address input, each with about 9 ps.

=====  ========  ========  ===============  =======================================================  =====================================================
Mode   Check     Slack ps  Group            Start                                                    End                                                  
=====  ========  ========  ===============  =======================================================  =====================================================
func   setup SS  +28.8     blend division   u_blend.stage1_product[60]$_DFF_P_                       u_blend.stage2_second_sum[19]$_DFF_P_/D              
func   setup SS  +29.6     lane arithmetic  g_lane[2].u_lane.stage1_difference[72]$_DFF_P_           g_lane[2].u_lane.stage2_square[160]$_DFF_P_/D        
func   setup SS  +30.7     lane arithmetic  g_lane[2].u_lane.stage1_difference[72]$_DFF_P_           g_lane[2].u_lane.stage2_square[159]$_DFF_P_/D        
func   setup SS  +32.1     blend division   u_blend.stage1_product[42]$_DFF_P_                       u_blend.stage2_first_sum[20]$_DFF_P_/D               
func   setup SS  +32.2     lane arithmetic  g_lane[1].u_lane.stage1_difference[60]$_DFF_P_           g_lane[1].u_lane.stage2_square[137]$_DFF_P_/D        
func   hold FF   +8.7      scan chain link  u_input.older_q[2]$_DFFE_PP_                             u_input.g_slot[2].value_q[10]$_DFF_P_/SI             
func   hold FF   +8.8      macro access     u_detail.u_bank_0.request_address[4]$_DFF_P_             u_detail.u_bank_0.ram/addr_in[4]                     
func   hold FF   +8.8      scan chain link  u_blend.g_divide[3].g_carry.divisor_half[0]$_DFF_P_      u_blend.g_divide[4].word[6]$_DFF_P_/SI               
func   hold FF   +8.9      scan chain link  g_lane[1].u_lane.stage4_pixel[10]$_DFF_P_                g_lane[1].u_lane.stage5_pixel[0]$_DFF_P_/SI          
func   hold FF   +9.1      scan chain link  u_config.g_noise[2].g_entry[6].value_q[3]$_DFF_P_        u_config.g_noise[3].g_entry[10].value_q[3]$_DFF_P_/SI
shift  setup SS  +5145.1   port             u_reset.core_reset$_DFF_P_                               out_valid                                            
shift  setup SS  +5148.6   port             u_reset.sample_second$_DFF_P_                            in_ready                                             
shift  setup SS  +5172.9   port             u_search.g_entry_gate[1].g_entry[1].words[93]$_DFFE_PP_  scan_out[0]                                          
shift  setup SS  +5186.1   port             u_config.g_noise[3].g_entry[6].value_q[9]$_DFF_P_        scan_out[14]                                         
shift  setup SS  +5188.3   port             u_config.g_noise[3].g_entry[6].value_q[4]$_DFF_P_        scan_out[15]                                         
shift  hold FF   +8.7      scan chain link  u_input.older_q[2]$_DFFE_PP_                             u_input.g_slot[2].value_q[10]$_DFF_P_/SI             
shift  hold FF   +8.8      macro access     u_detail.u_bank_0.request_address[4]$_DFF_P_             u_detail.u_bank_0.ram/addr_in[4]                     
shift  hold FF   +8.8      scan chain link  u_blend.g_divide[3].g_carry.divisor_half[0]$_DFF_P_      u_blend.g_divide[4].word[6]$_DFF_P_/SI               
shift  hold FF   +8.9      scan chain link  g_lane[1].u_lane.stage4_pixel[10]$_DFF_P_                g_lane[1].u_lane.stage5_pixel[0]$_DFF_P_/SI          
shift  hold FF   +9.1      scan chain link  u_config.g_noise[2].g_entry[6].value_q[3]$_DFF_P_        u_config.g_noise[3].g_entry[10].value_q[3]$_DFF_P_/SI
=====  ========  ========  ===============  =======================================================  =====================================================


7. The two thin margins
=======================

Release 1.3 left two margins thin. Both are fixed at their cause, and the
table gives them before and after.

==================================  ==================  ==================
Margin                              Release 1.3         Release 2.0
==================================  ==================  ==================
Hold at FF, scan input paths        +3.3 ps             +17.1 ps
                                    (``scan_in[1]``)    (``scan_in[12]``)
Worst hold at FF, any path          +3.3 ps             +8.7 ps
Clock slew, worst clock net         58.9 ps (settings   31.9 ps
                                    leaf at 57.9 ps
                                    at TT)
==================================  ==================  ==================

A scan input reaches the first flop of its chain over a short path, and
the routed repair's hold margin of 2 ps was the smallest of the flow. The
layout now takes the scan inputs 10 ps earlier in its hold repair, so these
paths keep that much more. The figure of +17.1 ps comes from a timing run
of the routed netlist and its parasitics at FF with the shift constraints
(every ``scan_in`` port to its first flop). The settings leaf's slew came
from ECO 2 routing that leaf again with a new register on it. Revision B
builds its tree anew, and its worst clock net has 31.9 ps; specification
section 15.4 now asks a fix that joins a register to a clock leaf to hold
that leaf to 50 ps and check clock slew in its own sign-off.


8. Runs that failed or were not made
====================================

- The first layout with branch gates stopped in the clock stage: the
  nearest register leaf of u_search.u_bank_2's clock net stood 126.3 um
  from the macro pin, beyond the reach of 100 um. The reach is now 160 um.
- The gated macro clocks (P2 of the plan) were not built (finding RV-6).
