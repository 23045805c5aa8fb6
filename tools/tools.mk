# ----------------------------------------------------------------------------
# tools.mk    Commands of the synthesis, layout, simulation and equivalence tools
# ----------------------------------------------------------------------------

# Synthesis (gatesyn), by its Tcl script
SYNTH_RUN = gatesyn tools/synth.tcl

# Floorplan, power grid and placement (laypnr, which takes OpenROAD's Tcl),
# with the tool's own settings sourced by every stage
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit
export FLOW_TOOL_HOOK := tools/layout_hook.tcl

# Equivalence of a netlist with the RTL (eqcheck, reference by gatesyn)
EQUIV_RUN = python3 tools/eqcheck.py

# Simulation (Poppy), four-state, compiled and run at once:
# $(call SIM_RUN,TOP,OPTIONS AND FILES)
SIM_RUN = poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps --top $(1) $(2)

# Cell and macro models as library files, without their timing
SIM_MODELS = -nospecify $(foreach file,$(1),-v $(file))

# The design's assertions see unknown state before reset has acted and
# fail there, so the reset check leaves them to the testbench.
SIM_NO_ASSERT = --no-assert

# Net activity (SAIF) of one scope, counted from a time in ticks of the
# simulator's precision (1 ps) to the end of the run:
# $(call SIM_ACTIVITY,FILE,SCOPE,FROM_TICKS)
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)
