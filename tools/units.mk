# ==============================================================================
# units.mk
# Simulator command of the engine bench
# ==============================================================================

# Command that the tool check looks for
UNIT_SIM_TOOL := poppy

# Threads of one run, pinned whatever THREADS says
UNIT_THREADS  := 4

# $(call unit_sim,FILE_LIST,TOP) compiles and runs a bench at once. Paths in
# the list are taken relative to the list, so it runs from any folder.
unit_sim = poppy sim --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) -F $(1) --top $(2)
