# ----------------------------------------------------------------------------
# hazelton_nr_shift.sdc    Scan shift mode at 100 MHz
# ----------------------------------------------------------------------------

set clk_period 10000
set input_max  [expr {0.40 * $clk_period}]
set output_max [expr {0.45 * $clk_period}]
set scan_held  0

source [file join [file dirname [info script]] hazelton_nr.sdc]
