# ----------------------------------------------------------------------------
# hazelton_nr_c_func.sdc    Functional mode of the 1.25 GHz grade
# ----------------------------------------------------------------------------
#
# The grade's period, with the port budgets at the same shares of it as the
# specification's 1.125 GHz budgets (40% in, 45% out).

set clk_period 800
set input_max  320
set output_max 360
set scan_held  1

source [file join [file dirname [info script]] hazelton_nr.sdc]
