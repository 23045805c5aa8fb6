.. ===========================================================================
.. power.rst    Power ratios of the routed design and the gating changes
.. ===========================================================================

=======================================
Run record: power ratios
=======================================

``make power`` runs the workload, idle, half and quarter bench runs on the
routed netlist, counts the activity of each over its window, and reports
standard-cell power at TT with parasitics extracted from the final DEF. The
first measurement, on the routed design of commit a1d1398, missed the idle
target by far.

The report of that run showed 2,525 of 14,198 flops on the free clock, in
the row stores, the macro wrappers (135 flops each) and the control unit.
At idle they took 3.47 of the 7.04 mW. Commit 338b660 gated their per-frame
state by a frame enable that the control unit computes a cycle ahead, which
left 205 flops on the free clock (specification, section 6.2).

A breakdown of the half-load power by unit and by cell group, against equal
energy per pixel, then found 2.98 mW of excess at half load with three
causes:

- 1.36 mW in the 19 gates that stay open in every cycle of a frame (the
  frame gates, the select and merge gates, and the macro request gates)
  and the 1,785 flops behind them, whose power does not follow the pixel
  rate.
- 0.90 mW in the window, where the hold path on ``column_valid`` switched
  the select of 1,282 multiplexers each time the valid toggled, which it
  never does at full load.
- 0.19 mW in the valid and enable registers, which toggle every cycle at
  half load and stay constant at full load.

Commit 97ec621 removed the second cause. The first would need the slot
choice one cycle ahead in the control unit, so that those stages can be
gated by the slot rather than by the frame, and was not made. The third
follows from the load pattern.

The last column is the layout of commit 5c1daa5, whose clock tree feeds
the macros one level higher (run record clock-tree), with the RTL of
97ec621.

================  ==========  ==========  ==========  ==========  ==========
Load              a1d1398     338b660     97ec621     5c1daa5     Target
================  ==========  ==========  ==========  ==========  ==========
Full load         32.996 mW   32.074 mW   31.828 mW   31.558 mW   Reference
Idle              21.3%       8.0%        8.0%        8.1%        15%
Half load         75.9%       74.8%       72.2%       72.2%       60%
Bound at half     70.5%       65.5%       65.5%       65.5%       DR-3
2 of 5            66.5%       65.0%       62.7%       62.8%       Check
Floor at 2 of 5   60.7%       54.0%       54.0%       54.1%
================  ==========  ==========  ==========  ==========  ==========

The half-load target cannot be met at 1.25 cycles per pixel (design review,
DR-3), and the measured ratio lies 6.7 points above the bound. It stands in
``signoff/pending``. Removing the first cause above would bring the ratio
to about 68%, an estimate from the breakdown that was not measured.

The activity comes from zero-delay simulations, so glitch power is left
out. The macros draw 31.6 mW at their Liberty figures and are listed
apart. The figures rest on the typical-only macro view and are estimates
where they involve the macros.

Third attempt: the constant part and gating by the slot
=======================================================

After RTL freeze a third attempt of a different kind was made, in two
steps, each measured with ``make power`` on its routed netlist.

Idle power of the routed design of commit 5c1daa5 was broken down by cell
group and unit from per-instance power at TT with the idle run's activity.
Of 2.56 mW, the clock buffers took 1.92 mW, the clock gates 0.26 mW, the
flops 0.30 mW (0.28 mW in the 205 flops on the free clock) and leakage
0.11 mW (0.08 mW of it in the 4,494 SLVT cells). The largest part with a
single cause was the configuration unit, 0.45 mW, of which 0.34 mW was the
clock buffers that fed the clock pins of its 192 table entry gates in
every cycle, although the tables are written only by payload words.
Commit 7208c9f hangs the entry gates on one table gate that opens for
payload words. Leakage was left as it is, since all of it is 4% of idle
power at TT.

The 18 gates that stay open in every cycle of a frame (frame gates, select
and merge gates, macro request gates and the first return stages) were
then gated by the slot, after a review of the change before its RTL
(design review, section 4). The control unit registers its slot choice
(commit 32308be), each row store chooses its macro grant a cycle ahead so
that each macro's request registers gate on their own request (commit
0f9a8ca), and the frame gates of the row stores are split by stream,
writer and reader (commit 55d253a). The workload run still measures 1,268
cycles per 1,000 pixels.

The table gives idle power by cell group at TT, from per-instance power of
the layouts of the named commits (a468d03 is the first layout with the
slot gating).

=================  ==========  ==========  ==========
Idle, mW           5c1daa5     9825ec1     a468d03
=================  ==========  ==========  ==========
Clock buffers      1.923       1.514       1.788
Clock gates        0.259       0.150       0.149
Flops              0.297       0.301       0.349
Other logic        0.080       0.070       0.070
Total              2.559       2.035       2.356
=================  ==========  ==========  ==========

The slot gating added 34 flops on the free clock (the registered slot and
grant copies) and 10 gates, and its clock tree came out with 166 more
buffers than that of 5c1daa5, so idle power rose again by 0.32 mW. At half
load the excess over equal energy per pixel fell from 2.08 to 0.97 mW.

The next table gives the ratios of ``make power`` for each step. The
columns name the commit of the RTL and flow that was laid out.

================  ==========  ==========  ==========
Load              5c1daa5     9825ec1     d3e6f98
================  ==========  ==========  ==========
Full load         31.558 mW   30.915 mW   29.268 mW
Idle              8.1%        6.6%        8.1%
Half load         72.2%       71.7%       68.8%
2 of 5            62.8%       62.1%       57.5%
================  ==========  ==========  ==========

The half-load ratio is still above 60%. With the edge pushes of the 5 x 1
window the bound is 63.4% + 0.366 x idle (specification, section 12.2),
66.4% at the measured idle ratio of 8.1%, so the ratio now lies 2.4 points
above it. In the layout of a468d03, 0.44 mW at half load is in the four gates still
open in every frame cycle (mainly the control unit's frame gate, whose
registers load on the slot choice itself) and 0.52 mW in the 239 flops on
the free clock, whose enables toggle at half load and not at full load.

The bound column of ``make power`` gave the DR-3 form, 62.5% + 0.375 x
idle, which leaves out the edge pushes and is therefore 0.9 points lower
than the bound of section 12.2 for this window. Since commit 4f19f80 the
script prints the bound of section 12.2, 63.4% + 0.366 x idle (66.3% here),
and the floor at 2 of 5, 50.7% + 0.493 x idle (54.6%).
