# ----------------------------------------------------------------------------
# eco.tcl    Hazelton-NR repairs after global placement
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer. scan_en, held by case analysis in
# the functional constraints, is left out by buffer_ports. The fanout limit
# gives it a buffer tree in repair_design, which otherwise leaves a net under
# case analysis with all its loads.
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design -case_ports

# Setup repair by sizing, threshold and buffering, with ideal clocks. Pins
# are not swapped, so the logic stays as synthesized for the equivalence
# check and the worst paths before repair stay visible in the gplace report.
repair_timing -setup -skip_pin_swap
