.. ===========================================================================
.. signoff-report.rst    Excerpt of the recorded sign-off run
.. ===========================================================================

=======================================
Sign-off report excerpt: run so-rec4
=======================================

The lines below are copied from the output of
``signoff run signoff/hazelton_nr.toml --record`` on the routed design of
commit 5c1daa5. The notes that name each scan input are shortened to one
line. The figures of this run are in ``runs/signoff.csv``.

.. code-block:: text

    signoff 1.6d: hazelton_nr (block, asap7); logs in /var/cache/hnr-build/so-rec4
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 67 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  structure    6 of 6 items passed, 94 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  bench        15 of 15 items passed, 117 s
    PASS  macros       7 of 7 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 240 s
            note: 9 points in constant functions, or in code that constants switch off, are not counted
    PASS  crossings    4 of 4 items passed, 289 s
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  equiv        6 of 6 items passed, 369 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  parasitics   3 of 3 items passed, 421 s
    PASS  electrical   13 of 13 items passed, 422 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 435 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 444 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  lvs          7 of 7 items passed, 556 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  gatesim      24 of 24 items passed, 738 s
    PASS  exceptions   3 of 3 items passed, 788 s
    PASS  constrained  19 of 19 items passed, 789 s
    PASS  clocks       10 of 10 items passed, 789 s
    PASS  sdc          20 of 20 items passed, 789 s
    PASS  routing      6 of 6 items passed, 830 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  mutants      2 of 2 items passed, 925 s
            note: survivor 11 (all): rtl/hnr_clock_gate.sv:12: u_window.delay_enable[2] stuck at 1 at pin ENA of u_window.g_delay[3].u_gate.icg
            note: survivor 18 (all): rtl/hnr_detail_rows.sv:732: bit 6 of a constant inverted in 'lower_word[{1'b1, release_column[0]} * 13 +: 13]', in the logic of u_detail.lower_second (Yosys's $shiftx, pin B, bit 6 of 7)
            note: survivor 90 (control): rtl/hnr_sram_256x64.sv:65: '~request_write' stuck at 1 in 'request_enable & ~request_write', in the logic of u_search.u_bank_0.read_done
            note: survivor 94 (control): rtl/hnr_input.sv:182: u_input.item_free stuck at 1 in 'item_free & ~pass_valid_q', in the logic of u_input.start_frame
            note: survivor 96 (control): rtl/hnr_control.sv:545: bit 1 of 'coarse_column[coarse_candidate_plane] <= coarse_column[coarse_candidate_plane] + 8'd1' stuck at 1 as the condition of 'coarse_column[coarse_candidate_plane] <= coarse_column[coarse_candidate_plane] + 8'd1', in the logic of u_control.coarse_column (Yosys's $bwmux, pin S, bit 11 of 16)
            note: survivor 99 (control): rtl/hnr_control.sv:413: u_control.coarse_go stuck at 0 in '!coarse_go', in the logic of u_control.end_take
    PASS  power        3 of 3 items passed, 951 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 8039 to 17282 ns of the run's 25485.9
            note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  drc          3 of 3 items passed, 960 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
            note: 51907 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1081 s
            note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 21 pin shapes on M9
    PASS  rtl          7 of 7 items passed, 1389 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 862 of 43529 compare points rest on 20000 random cycles (g_lane[0].u_lane.stage2_square[100], g_lane[0].u_lane.stage2_square[101], g_lane[0].u_lane.stage2_square[102] and 859 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hazelton_nr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    (the crossings check also notes that scan_en and scan_in[0] to scan_in[15] are taken as 0)

Figures of the run, from its report:

.. code-block:: text

    setup_slack_func_SS_ns       0.03097
    setup_slack_func_TT_ns       0.176782
    setup_slack_func_FF_ns       0.248946
    setup_slack_shift_SS_ns      5.09766
    hold_slack_func_SS_ns        0.017969
    hold_slack_func_TT_ns        0.012494
    hold_slack_func_FF_ns        0.007912
    hold_slack_shift_FF_ns       0.007912
    clock_latency_ns             0.254442
    clock_skew_ns                0.036832
    port_skew_ns                 0.019498
    clock_slew_ps                27.079
    ir_drop_pct                  0.572857
    power_mw                     77.9131
    macro_power_mw               46.7284
    synth_cells                  56543
    placed_cells                 64447
    utilisation_pct              55.7835
    die_width_um                 223.884
    die_height_um                149.04
    drc_violations               0
    router_violations            0
    lines_percent                99.5157
    branches_percent             98.7368
    mutants_percent              93.3333
