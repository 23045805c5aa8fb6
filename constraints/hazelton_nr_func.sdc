# ----------------------------------------------------------------------------
# hazelton_nr_func.sdc    Functional mode at 1.125 GHz
# ----------------------------------------------------------------------------

set clk_period 889
set input_max  355
set output_max 400
set scan_held  1

source [file join [file dirname [info script]] hazelton_nr.sdc]
