.. ===========================================================================
.. closure.rst    Worst paths of the closed design by group
.. ===========================================================================

=======================================
Run record: closure of the final layout
=======================================

The routed design of commit c28622a (slot gating, configuration table gate,
every RTL value defined) was signed off in run so-final (SIGNOFF PASS in
``func`` and ``shift`` at SS, TT and FF). The table lists the five worst
setup paths at SS and hold paths at FF of each mode, as sign-off reports
them, each named by its group. It was printed by ``python3
scripts/path_table.py build/so-final`` from the sign-off timing reports;
the group of a path follows its endpoint, and a hold path into a scan input
pin (SI) is a scan chain link. The script stops with an error where it
cannot parse every path of a report or find a group for one; on a copy of
run so-rec4's reports with one slack line altered it stopped with
``path_table: FAIL, 4 paths parsed of 5``.

=====  ========  ========  ===============  ==================================================  =====================================================
Mode   Check     Slack ps  Group            Start                                               End
=====  ========  ========  ===============  ==================================================  =====================================================
func   setup SS  +23.3     lane arithmetic  g_lane[0].u_lane.stage1_difference[24]$_DFF_P_      g_lane[0].u_lane.stage2_square[67]$_DFF_P_/D
func   setup SS  +24.2     lane arithmetic  g_lane[0].u_lane.stage1_difference[0]$_DFF_P_       g_lane[0].u_lane.stage2_square[22]$_DFF_P_/D
func   setup SS  +26.7     lane arithmetic  g_lane[0].u_lane.stage1_difference[73]$_DFF_P_      g_lane[0].u_lane.stage2_square[160]$_DFF_P_/D
func   setup SS  +27.0     lane arithmetic  g_lane[0].u_lane.stage1_difference[49]$_DFF_P_      g_lane[0].u_lane.stage2_square[113]$_DFF_P_/D
func   setup SS  +27.7     blend division   u_blend.stage1_product[40]$_DFF_P_                  u_blend.stage2_first_sum[20]$_DFF_P_/D
func   hold FF   +3.1      scan chain link  scan_in[1]                                          u_window.g_window[2].sums[47]$_DFF_P_/SI
func   hold FF   +6.1      scan chain link  g_lane[0].u_lane.stage2_scale[4]$_DFF_P_            g_lane[0].u_lane.stage1_scale[2]$_DFF_P_/SI
func   hold FF   +6.6      scan chain link  u_config.g_noise[0].g_entry[14].value_q[2]$_DFF_P_  u_config.g_noise[0].g_entry[15].value_q[1]$_DFF_P_/SI
func   hold FF   +6.8      scan chain link  u_window.g_window[1].sums[94]$_DFFE_PP_             u_window.g_window[3].sums[94]$_DFFE_PP_/SI
func   hold FF   +6.8      scan chain link  u_window.g_window[1].samples[99]$_DFF_P_            u_window.g_window[3].samples[98]$_DFF_P_/SI
shift  setup SS  +5111.3   port             u_detail.u_bank_3.request_data[4]$_DFF_P_           scan_out[11]
shift  setup SS  +5125.9   port             u_detail.u_bank_3.request_data[0]$_DFF_P_           scan_out[10]
shift  setup SS  +5150.3   port             u_output.out_word_q[14]$_DFFE_PP_                   out_data[14]
shift  setup SS  +5155.1   port             u_detail.u_bank_4.request_data[5]$_DFF_P_           scan_out[8]
shift  setup SS  +5155.3   port             u_output.out_valid_q$_DFF_P_                        out_valid
shift  hold FF   +3.1      scan chain link  scan_in[1]                                          u_window.g_window[2].sums[47]$_DFF_P_/SI
shift  hold FF   +6.1      scan chain link  g_lane[0].u_lane.stage2_scale[4]$_DFF_P_            g_lane[0].u_lane.stage1_scale[2]$_DFF_P_/SI
shift  hold FF   +6.6      scan chain link  u_config.g_noise[0].g_entry[14].value_q[2]$_DFF_P_  u_config.g_noise[0].g_entry[15].value_q[1]$_DFF_P_/SI
shift  hold FF   +6.8      scan chain link  u_window.g_window[1].sums[94]$_DFFE_PP_             u_window.g_window[3].sums[94]$_DFFE_PP_/SI
shift  hold FF   +6.8      scan chain link  u_window.g_window[1].samples[99]$_DFF_P_            u_window.g_window[3].samples[98]$_DFF_P_/SI
=====  ========  ========  ===============  ==================================================  =====================================================

Setup at SS is limited by the lanes' squarers (27 to 31 levels of full
adders and carry logic between ``stage1_difference`` and ``stage2_square``)
and by the first sum of the blend. The other groups, the window fan-out to
the lanes, the macro reads into the merge, the gate enables and the ports,
lie beyond the fifth path (above +27.7 ps); the new gate enables and grant
registers of the slot gating had +56 ps and more at placement. In ``shift``
the 10 ns period leaves more than 5 ns on every path.

Hold at FF is limited by scan chain links: the hop from the ``scan_in[1]``
port to its first flop, and flop-to-flop hops inside the chains. The flow
repairs hold at FF to a margin of 5 ps with the wires of the clock tree
stage, and the routed wires took up to 1.9 ps of it.

The margins moved against the layout of commit 5c1daa5, as the next table
shows. Setup fell by 7.7 ps because the clock tree's mean insertion rose
by 18 ps with the gates and free flops that the slot gating added, which
moved the lanes' capture clocks against their launch clocks. Hold fell
from +7.9 ps, inside the block, to +3.1 ps on the scan input port, which
is outside the flow's hold repair margin of 5 ps by the routed wire. Both
are above zero at every corner, and no ECO round was needed (the routed
repair stage ran 0 rounds).

====================  ==============  ==============
Figure                5c1daa5         c28622a
====================  ==============  ==============
Setup, func, SS       +31.0 ps        +23.3 ps
Hold, FF              +7.9 ps         +3.1 ps
Insertion, SS         285.3 ps        310.1 ps
Skew, SS              36.7 ps         47.1 ps
====================  ==============  ==============

Not checked: the per-group worst paths beyond the five that sign-off
reports were not extracted.
