.. ===========================================================================
.. window-trial.rst    Trial synthesis of every legal search window
.. ===========================================================================

=======================================
Run record: search window trial
=======================================

The full-size RTL was first synthesized at the planned 3x3 window, at SS
with the sign-off constraints, and gave 78,376 cells. The search window is
the only sizing knob, so the three other legal windows were synthesized from
the same RTL (commit ae68e81) by setting ``SEARCH_W`` and ``SEARCH_H`` on the
top.

The counts below are those of the synthesis report, before placement
repair, with registers kept (no merging) and the ten macros outside the
cell count.

======  =====  ==========  =========  ===============  ================
Window  Lanes  Cells       Registers  Cell area (um2)  Slack estimate
======  =====  ==========  =========  ===============  ================
3 x 1   2      43,582      12,343     6,860            -119 ps
5 x 1   4      55,804      14,119     8,628            -103 ps
3 x 3   8      78,376      16,927     11,767           -75 ps
5 x 3   14     113,830     21,567     16,713           -128 ps
======  =====  ==========  =========  ===============  ================

The window nearest 50,000 cells is 5 x 1 (5,804 above), ahead of 3 x 1
(6,418 below), so the design was set to ``SEARCH_W = 5`` and
``SEARCH_H = 1`` in commit 3802fc3 and the cases were regenerated. The
wider window adds a third edge push per plane row, and the workload run
reads 1,268 cycles per 1,000 pixels against the limit of 1,270.

The slack figures are the synthesis estimate from wire fan-out, before any
repair, and were not used for the choice. The 5 x 1 netlist met timing after
placement (record first-placement).
