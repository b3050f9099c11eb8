# ==============================================================================
# checks.mk
# Four-state reset check and scan shift simulations
# ==============================================================================

CHECKS_BUILD   := $(BUILD)/checks
CHECK_RUN      := tools/checks/run_sim.sh
CHECK_FAIL     := tools/checks/expect_fail.sh
CHECK_ENV       = THREADS=$(THREADS)
CHECK_SIM_ARGS := --timescale 1ns/1ps

.PHONY: four-state four-state-faults scan-shift-tile scan-shift-top scan-shift-tile-faults scan-shift-top-faults

# ------------------------------------------------------------------------------
# Four-state reset check of the RTL
# ------------------------------------------------------------------------------

FOUR_STATE_FILES ?= rtl/files.f
FOUR_STATE_ARGS  := $(CHECK_SIM_ARGS) --top dei_four_state_tb \
                    $(sort $(wildcard sim/macros/*.sv)) $(sort $(wildcard sim/cells/*.sv)) \
                    tb/four_state/dei_four_state_tb.sv

four-state:
	@$(CHECK_ENV) CHECK_TIME_LIMIT=60 $(CHECK_RUN) "FOUR-STATE" $(CHECKS_BUILD)/four_state/sim.log \
	    -f $(FOUR_STATE_FILES) $(FOUR_STATE_ARGS)

four-state-faults:
	@$(CHECK_ENV) CHECK_TIME_LIMIT=60 tools/checks/four_state_faults.sh $(CHECKS_BUILD)/four_state_faults \
	    $(FOUR_STATE_ARGS)

# ------------------------------------------------------------------------------
# Cell models of every threshold flavour
# ------------------------------------------------------------------------------

# The kit models the R cells alone. The L and SL cells share their function,
# so each model is copied under the other flavours' names. dff.v is left out
# because it repeats three flops of the SEQ file.
STDCELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(sort $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)) $(STDCELL_MODELS)/empty.v
SCAN_CELLS     := $(CHECKS_BUILD)/cells/asap7_cells.v

$(SCAN_CELLS): $(CELL_MODELS)
	@mkdir -p $(@D)
	for flavour in R L SL; do \
	    for model in $^; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model || exit 1; \
	    done; \
	done > $@

# ------------------------------------------------------------------------------
# Scan shift of the routed tile
# ------------------------------------------------------------------------------

# The tile's chains are stitched with its clock tree, so the netlist comes
# from the routed database (written with the views)
SCAN_TILE_NETLIST ?= $(BUILD)/tile/views/dei_tile.v
SCAN_TOP_NETLIST  ?= $(BUILD)/top/8_recover.v
SCAN_TRACE        := python3 tb/scan/scan_chains.py
SCAN_TILE         := $(CHECKS_BUILD)/scan_tile
SCAN_TOP          := $(CHECKS_BUILD)/scan_top

SCAN_TILE_ARGS = $(CHECK_SIM_ARGS) -nospecify --top dei_tile_scan_tb $(SCAN_CELLS) \
                 tb/scan/scan_shift_check.sv tb/scan/dei_tile_scan_tb.sv
SCAN_TOP_ARGS  = $(CHECK_SIM_ARGS) -nospecify --top dei_top_scan_tb $(SCAN_CELLS) \
                 $(sort $(wildcard sim/macros/*.sv)) $(SCAN_TILE_NETLIST) \
                 tb/scan/scan_shift_check.sv tb/scan/dei_top_scan_tb.sv

$(SCAN_TILE)/chains.json: $(SCAN_TILE_NETLIST) tb/scan/scan_chains.py
	$(SCAN_TRACE) trace $< --out $(@D)

scan-shift-tile: $(SCAN_TILE)/chains.json $(SCAN_CELLS)
	@$(CHECK_ENV) $(CHECK_RUN) "SCAN SHIFT" $(SCAN_TILE)/sim.log \
	    +incdir+$(SCAN_TILE) $(SCAN_TILE_NETLIST) $(SCAN_TILE_ARGS)

# Flop 1830 of chain 0 takes its scan input from flop 1828, which drops flop
# 1829. The trace must see the fork, and the shift with the good netlist's
# lengths must see the short chain.
SCAN_TILE_FAULT := $(CHECKS_BUILD)/scan_tile_fault

scan-shift-tile-faults: $(SCAN_TILE)/chains.json $(SCAN_CELLS)
	@mkdir -p $(SCAN_TILE_FAULT)
	$(SCAN_TRACE) break $(SCAN_TILE_NETLIST) --chain 0 --position 1830 --out $(SCAN_TILE_FAULT)/dei_tile.v
	@$(CHECK_FAIL) "tile trace" "forks" $(SCAN_TILE_FAULT)/trace.log \
	    $(SCAN_TRACE) trace $(SCAN_TILE_FAULT)/dei_tile.v --out $(SCAN_TILE_FAULT)/chains \
	 && $(CHECK_FAIL) "tile shift" "^SCAN SHIFT FAIL:" $(SCAN_TILE_FAULT)/check.log \
	    env $(CHECK_ENV) $(CHECK_RUN) "SCAN SHIFT" $(SCAN_TILE_FAULT)/sim.log \
	    +incdir+$(SCAN_TILE) $(SCAN_TILE_FAULT)/dei_tile.v $(SCAN_TILE_ARGS) \
	 && echo "SCAN SHIFT FAULTS PASS: the broken tile chain failed both the trace and the shift" \
	 || { echo "SCAN SHIFT FAULTS FAIL: the broken tile chain got through"; exit 1; }

# ------------------------------------------------------------------------------
# Scan shift of the routed top, with the routed tile's netlist in each tile
# ------------------------------------------------------------------------------

$(SCAN_TOP)/chains.json: $(SCAN_TOP_NETLIST) $(SCAN_TILE)/chains.json tb/scan/scan_chains.py
	$(SCAN_TRACE) trace $< --block dei_tile=$(SCAN_TILE)/chains.json --out $(@D)

scan-shift-top: $(SCAN_TOP)/chains.json $(SCAN_CELLS)
	@$(CHECK_ENV) $(CHECK_RUN) "SCAN SHIFT" $(SCAN_TOP)/sim.log \
	    +incdir+$(SCAN_TOP) $(SCAN_TOP_NETLIST) $(SCAN_TOP_ARGS)

SCAN_TOP_FAULT := $(CHECKS_BUILD)/scan_top_fault

scan-shift-top-faults: $(SCAN_TOP)/chains.json $(SCAN_CELLS)
	@mkdir -p $(SCAN_TOP_FAULT)
	$(SCAN_TRACE) break $(SCAN_TOP_NETLIST) --block dei_tile=$(SCAN_TILE)/chains.json \
	    --chain 17 --position 3500 --out $(SCAN_TOP_FAULT)/dei_top.v
	@$(CHECK_FAIL) "top trace" "forks" $(SCAN_TOP_FAULT)/trace.log \
	    $(SCAN_TRACE) trace $(SCAN_TOP_FAULT)/dei_top.v --block dei_tile=$(SCAN_TILE)/chains.json \
	    --out $(SCAN_TOP_FAULT)/chains \
	 && $(CHECK_FAIL) "top shift" "^SCAN SHIFT FAIL:" $(SCAN_TOP_FAULT)/check.log \
	    env $(CHECK_ENV) $(CHECK_RUN) "SCAN SHIFT" $(SCAN_TOP_FAULT)/sim.log \
	    +incdir+$(SCAN_TOP) $(SCAN_TOP_FAULT)/dei_top.v $(SCAN_TOP_ARGS) \
	 && echo "SCAN SHIFT FAULTS PASS: the broken top chain failed both the trace and the shift" \
	 || { echo "SCAN SHIFT FAULTS FAIL: the broken top chain got through"; exit 1; }
