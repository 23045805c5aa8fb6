# ----------------------------------------------------------------------------
# hazelton_nr.sdc    Clock, ports and derates shared by both modes
# ----------------------------------------------------------------------------
#
# The mode file sets clk_period, input_max, output_max and scan_held before
# it sources this one. Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The functional mode holds scan_en low, so the scan multiplexers pass D and
# the clock gates follow their enables. Shift mode times scan_en as an input.
# The layout flow sets layout_scan_free and times it in both, so that the
# scan_en tree and the shift paths are built and repaired too.
if {$scan_held && ![info exists ::layout_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# The hand-off timing models are written with ideal_drivers set, since a
# driving cell would be counted into every arc of the model
if {![info exists ::ideal_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream
set stream_in [get_ports {in_valid in_data[*] in_sof in_eol in_pkt}]
set_input_delay  {*}$outside -max $input_max  $stream_in
set_input_delay  {*}$outside -min 0           $stream_in
set_output_delay {*}$outside -max $output_max [get_ports in_ready]
set_output_delay {*}$outside -min 0           [get_ports in_ready]

# Output stream
set stream_out [get_ports {out_valid out_data[*] out_sof out_eol out_pkt}]
set_output_delay {*}$outside -max $output_max $stream_out
set_output_delay {*}$outside -min 0           $stream_out
set_input_delay  {*}$outside -max $input_max  [get_ports out_ready]
set_input_delay  {*}$outside -min 0           [get_ports out_ready]

# Reset, sampled by a two-flop synchronizer and budgeted like any input
set_input_delay  {*}$outside -max $input_max  [get_ports rst_n]
set_input_delay  {*}$outside -min 0           [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $input_max  $scan_inputs
set_input_delay  {*}$outside -min 0           $scan_inputs
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0           [get_ports {scan_out[*]}]
