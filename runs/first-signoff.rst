.. ===========================================================================
.. first-signoff.rst    First routed design and its full sign-off run
.. ===========================================================================

=======================================
Run record: first full sign-off
=======================================

The flow of commit 0899092 took the design from the placed database through
the clock tree, global and detailed routing and the GDS, and
``signoff run signoff/hazelton_nr.toml`` was run on it in full (run
so-full). The layout itself came out clean: 0 router violations, 0 antenna
violations, setup +31.3 ps at SS and hold +7.0 ps at FF in the functional
mode. The verdict was FAIL, for the causes below.

==============  =============================================  ===================================
Check           Failure                                        Cause
==============  =============================================  ===================================
equiv, rtl      7 of 750 macro inputs differ, all of them      Macro clock pins joined to leaves
                ``ram/clk``                                    behind clock gates
gatesim         12 of 24 items, every run on the routed        Same cause
                netlist gives wrong pixels from word 0
power, ir       No activity: the workload fails on the         Same cause
                routed netlist
electrical      ``scan_en`` has no port buffer; 24 scan        ``scan_en`` held at 0 in the
                enable pins at 322.5 ps against 320 ps at SS   flow's constraints
slack           Hold in shift mode -41.9 ps at SS, -31.9 ps    Same cause: no shift path was
                at FF, ``scan_en`` to a flop's SE              repaired
drc             M6.W.2 (264 markers) and V7.M7.EN.1 (31) in    M5-to-M8 via stacks with M6
                66 of 330 windows                              landings 1.54 um tall
record          No ``runs/signoff.csv`` yet                    Not recorded
==============  =============================================  ===================================

The report lines read:

.. code-block:: text

    fail macros: 7 of 750 macro inputs differ from the synthesised netlist: u_search.u_bank_4.ram/clk, ...
    fail slew/func/SS: 24 pins over; worst u_config.g_noise[0].g_entry[7].value_q[1]$_DFF_P_/SE 0.3225 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/shift/SS: -0.041869 ns (at least 0), scan_en to u_search.u_bank_4.request_data[1]$_DFF_P_/SE
    fail rule/M6.W.2: 233 of 'Max. vertical width of M6 : 640nm' at (180.85, 20.36) in hazelton_nr, ...

The fixes went in as separate commits:

- The clock stage now joins each macro only to a leaf that drives registers
  of the macro's own clock net (commit dc56822).
- The layout flow times ``scan_en`` as an input in both modes, so it gets a
  port buffer, a tree built for slew and hold repair (commit 78278dd).
- M7 straps join the M6 straps to the M8 mesh in place of the via stacks
  (commit a1d1398). The outline was resized in the same commit, because the
  starting utilization counted without the scan flops (56.5% as placed).

A build with the first two fixes (run so-next, ``--only
equiv,electrical,slack``) passed all three checks: setup +26.4 ps and
hold +2.8 ps, the worst of both modes and all three corners.

Passed in the first run and not repeated here: lock, design, bench,
coverage, mutants, size, structure, crossings, placement, macros, grid,
routing, lvs, corners, parasitics, clocks, sdc, constrained, exceptions,
goals.
