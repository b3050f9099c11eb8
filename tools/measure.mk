# ==============================================================================
# measure.mk
# Simulator build of the bench that counts switching activity
# ==============================================================================

# $(call activity_bench_build,TOP,FOLDER,FILES) builds FOLDER/bench. The
# simulator's Verilator interface writes SAIF, counted from the bench's
# $dumpfile call to the end of the run.
activity_bench_build = poppy verilate --binary --timing --trace-saif -j $(THREADS) --timescale 1ns/1ps \
                       -Wno-fatal -Wno-lint -Wno-style --top-module $(1) -Mdir $(2) -o bench $(3)
