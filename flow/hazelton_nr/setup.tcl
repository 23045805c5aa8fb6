# ----------------------------------------------------------------------------
# setup.tcl    Hazelton-NR settings by stage of the flow
# ----------------------------------------------------------------------------

set design_name  hazelton_nr
set platform_dir $::env(FLOW_PLATFORM)
set build_dir    $::env(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------------

# Timing is closed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 25 C). RVT
# is read first, so that it sets the units and gives the flops and tie
# cells; LVT and SLVT follow.
set vt_flavors {RVT LVT SLVT}
set lib_dir    $platform_dir/lib/NLDM

set corner_libs {}
foreach corner {SS TT FF} {
    set libs {}
    foreach vt $vt_flavors {
        lappend libs \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    dict set corner_libs $corner $libs
}
set slow_libs [dict get $corner_libs SS]

# From the clock tree on, repair sees the slow and the fast corner at once
set repair_corners {SS FF}

# The macro has a typical view only, derated in the SDC
set macro_master fakeram_256x128
set macro_libs   [list $lib_dir/$macro_master.lib]

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/$macro_master.lef]

# Revision C is built at the 1.25 GHz grade's period; the same layout is
# also signed off at the specification's 1.125 GHz (hazelton_nr_func.sdc)
set sdc_func constraints/hazelton_nr_c_func.sdc

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap.
# The rest is the platform's list, less ICG*, which the RTL instantiates.
# Synthesis maps to no scan flop, since the swap puts them in after the
# floorplan, while layout may size them.
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set hold_delay_cells {*/HB*xp67_ASAP7_75t_*}
set synth_dont_use [concat $dont_use SDF*]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Revision E's outline (specification, section 18): the die area and the
# ratio of width to height give whole rows of the core and whole sites of
# its width, with the die kept under the area. A netlist whose starting
# utilization leaves the range has grown or shrunk by about 5% since the
# outline was chosen, which needs a new outline rather than a silent fit.
# The area gives a die 1,168 sites wider than release 4.0's, a whole
# number of 0.096 um, so that the centre of the south edge falls on the
# same place between M5 tracks and the south pins keep release 4.0's
# offsets from it.
set die_area          49930.0
set die_aspect        1.4
set core_margin       2.16
set row_height        0.54
set site_width        0.054
set core_rows         [expr {int((sqrt($die_area / $die_aspect) - 2 * $core_margin) / $row_height)}]
set die_height        [expr {$core_rows * $row_height + 2 * $core_margin}]
set core_sites        [expr {int(($die_area / $die_height - 2 * $core_margin) / $site_width)}]
set die_width         [expr {$core_sites * $site_width + 2 * $core_margin}]
set core_aspect       [expr {($die_width - 2 * $core_margin) / ($die_height - 2 * $core_margin)}]
set core_utilization  0.53
set utilization_range {0.50 0.56}
set site_name         asap7sc7p5t

# One row of ten macros on the north edge, search macros west and detail
# macros east, in pairs whose pin edges face a shared channel. Between
# pairs the macros stand back to back, a halo apart each.
set search_macros  {u_search.*}
set detail_macros  {u_detail.*}
set macro_pairs    {
    {u_search.u_bank_0.ram u_search.u_bank_1.ram}
    {u_search.u_bank_2.ram u_search.u_bank_3.ram}
    {u_search.u_bank_4.ram u_detail.u_bank_0.ram}
    {u_detail.u_bank_1.ram u_detail.u_bank_2.ram}
    {u_detail.u_bank_3.ram u_detail.u_bank_4.ram}
}
set macro_channel  12.0
set macro_halo     2.0

set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_across M4
set pin_layer_along  M5
set pin_pitch_stream 0.864
set pin_pitch_south  0.480
set clock_pin_offset 4.32

set stream_in_pins  {in_valid in_ready in_sof in_eol in_pkt in_data[*]}
set stream_out_pins {out_valid out_ready out_sof out_eol out_pkt out_data[*]}
set south_pins      {rst_n scan_en scan_in[*] scan_out[*]}
set clock_pin       clk

set signal_layers M2-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width    0.018
set rail_pitch    0.54
set m5_width      0.12
set m5_spacing    0.072
set m5_pitch      5.4
set m5_offset     0.3
set m6_width      0.288
set m6_spacing    0.096
set m6_pitch      5.4
set m6_offset     0.513
set m7_width      0.544
set m7_spacing    4.856
set m7_pitch      10.8
set m7_offset     1.0
set mesh_width    1.6
set mesh_spacing  3.8
set mesh_pitch    10.8
set mesh_offset   2.0

# Cut pitches that keep the vias within the spacing rules of V6 and V8
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains   16
set scan_enable   scan_en
set scan_in_port  scan_in
set scan_out_port scan_out
set reset_port    rst_n

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The band under the macro row has room for the logic at about half its
# area, so the placer is held to a density above release 4.0's 0.72 to
# keep the logic compact and its nets short: 0.80 cut full-load power by
# 0.36 mW at global route in the trial layouts.
set place_density 0.80
set max_fanout    24

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers throughout: in RVT the same tree reached 337 ps of mean
# insertion, against 275 ps in LVT, for about 900 cells of 59,000.
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_layers       M6-M7
set clock_route_layers M4-M7
set clock_ndr_layers   M6:M7
set clock_max_skew     60

# Leaves aim at this clock slew at the register pins, below sign-off's 60 ps
# at TT, so that each leaf drives more registers
set clock_leaf_slew    50
set clock_insertion    300

# Each macro clock pin is driven by its wrapper's own clock gate, which must
# be placed within this distance of the pin
set macro_clock_reach 100.0

# Hold is repaired at FF with a small margin for the routed wires, and
# with a wider one on the scan inputs (read.tcl). The other paths end a few
# picoseconds above their margin, so the scan inputs take 14 ps to keep
# 10 ps over them at sign-off (8.3 ps over with 10 on the layout of 00dde59).
set hold_margin         5
set scan_in_hold_margin 14

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment        0.25
set route_layer_adjustments {}
set antenna_margin          15
set antenna_rounds          3
set route_iterations        64

# Fill and decap cells of every threshold flavor, since a row's implant
# follows the cells beside the gap
set fill_cells {}
foreach flavor {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

# ----------------------------------------------------------------------------
# Repairs on the routed database
# ----------------------------------------------------------------------------

set eco_rounds       2
set eco_setup_margin 0
set eco_hold_margin  2
