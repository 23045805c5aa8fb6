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
