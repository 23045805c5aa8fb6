.. ===========================================================================
.. signoff-report.rst    Excerpt of the recorded sign-off run
.. ===========================================================================

=======================================
Sign-off report excerpt: run so-final
=======================================

The lines below are copied from the output of
``signoff run signoff/hazelton_nr.toml -j 8 --record --out build/so-final``
on the routed design of commit c28622a, with the views of commit cf996be.
Lines longer than 110 characters are cut, and the build folder is given
relative to the repository. The figures of this run are in
``runs/signoff.csv``.

.. code-block:: text

    signoff 1.6d: hazelton_nr (block, asap7); logs in build/so-final
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 71 s
    PASS  size         2 of 2 items passed, 83 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  structure    6 of 6 items passed, 93 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  macros       7 of 7 items passed, 214 s
    PASS  crossings    4 of 4 items passed, 329 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[9] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[10] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[11] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[12] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[13] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[14] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[15] is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] nam...
    PASS  equiv        6 of 6 items passed, 330 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 ...
    PASS  bench        15 of 15 items passed, 404 s
    PASS  lvs          7 of 7 items passed, 539 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device...
    PASS  coverage     3 of 3 items passed, 678 s
            note: 10 points in constant functions, or in code that constants switch off, are not counted
    PASS  parasitics   3 of 3 items passed, 753 s
    PASS  electrical   13 of 13 items passed, 753 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 758 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 758 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  exceptions   3 of 3 items passed, 1297 s
    PASS  constrained  19 of 19 items passed, 1298 s
    PASS  sdc          20 of 20 items passed, 1298 s
    PASS  clocks       10 of 10 items passed, 1298 s
    PASS  routing      6 of 6 items passed, 1332 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  power        3 of 3 items passed, 1394 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 8039 to 17282 ns of the run's 25486.8
            note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so po...
    PASS  gatesim      24 of 24 items passed, 1503 s
    PASS  ir           2 of 2 items passed, 1594 s
            note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 21 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1716 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
            note: 50701 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1831 s
            note: all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, ...
            note: survivor 20 (all): rtl/hnr_detail_rows.sv:973: bit 6 of a constant inverted in 'lower_word[{1...
            note: survivor 90 (control): rtl/hnr_sram_256x64.sv:65: '~request_write' stuck at 1 in 'request_ena...
            note: survivor 94 (control): rtl/hnr_input.sv:182: u_input.item_free stuck at 1 in 'item_free & ~pa...
            note: survivor 96 (control): rtl/hnr_control.sv:620: bit 1 of 'coarse_column[coarse_candidate_plane...
            note: survivor 98 (control): rtl/hnr_control.sv:436: u_control.coarse_go stuck at 0 in '!coarse_go'...
    PASS  rtl          7 of 7 items passed, 2079 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 ...
            note: not a full proof: 833 of 43730 compare points rest on 20000 random cycles (g_lane[0].u_lane.s...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_kpixel=1268 bench_workload_start_ns=8039 bench_workload_end_ns=17282 bench_flush_...
    SIGNOFF PASS hazelton_nr: 29 passed; not applicable: frozen, antenna, levels, faults, record
