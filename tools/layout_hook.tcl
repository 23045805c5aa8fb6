# ----------------------------------------------------------------------------
# layout_hook.tcl    laypnr settings sourced by every layout stage
# ----------------------------------------------------------------------------

# Sizing, buffering and placement price standard-cell power by the activity
# of random inputs, since the steps otherwise spend it freely on paths that
# meet timing. laypnr keeps the setting for the session only.
set_power_test -vectorless
