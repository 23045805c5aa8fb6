# ----------------------------------------------------------------------------
# tools.mk    Commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

# Synthesis (gatesyn), by its Tcl script
SYNTH_RUN = gatesyn tools/synth.tcl

# Floorplan, power grid and placement (laypnr, which takes OpenROAD's Tcl)
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence of a netlist with the RTL (eqcheck, reference by gatesyn)
EQCHECK_RUN = python3 tools/eqcheck.py
