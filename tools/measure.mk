# ==============================================================================
# measure.mk
# Simulator runs of the gate-level bench that count activity
# ==============================================================================

# $(call activity_sim,TOP,CACHE,FILES) compiles FILES and runs TOP, in four
# states with every register at 0 from the start, on $(THREADS) threads. The
# compiled design is kept in CACHE, so later runs of the same files skip it.
activity_sim = poppy sim --threads $(THREADS) --build-threads $(THREADS) --cache $(2) --timescale 1ns/1ps \
               --x-initial 0 --top $(1) $(3)

# Options of a run that counts the activity of every signal under {scope}
# from {from_ps} to the end of the run into the SAIF file {saif}. The time is
# given in the design's own step, which the timescale above sets to 1 ps.
ACTIVITY_COUNT := --activity {saif} --activity-scope {scope} --activity-from {from_ps}
