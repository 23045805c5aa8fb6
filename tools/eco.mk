# ----------------------------------------------------------------------------
# eco.mk    Tool commands of the metal-only ECO
# ----------------------------------------------------------------------------

# Cones of a metal-only change mapped onto the spare kinds (synthesis, by
# flags, with a Liberty file of those kinds alone):
# $(call SPARE_MAP_RUN,TOP,LIBERTY,NETLIST,SOURCE)
SPARE_MAP_RUN = gatesyn --top $(1) --lib $(2) -o $(3) $(4)
