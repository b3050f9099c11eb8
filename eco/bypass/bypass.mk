# ==============================================================================
# bypass.mk
# CTRL.BYPASS change, patched into copies of the top
# ==============================================================================

BYPASS_DIR   := eco/bypass
BYPASS_BUILD := $(BUILD)/eco_bypass
BYPASS_LOGS  := $(BYPASS_BUILD)/logs

.PHONY: eco-bypass-sources eco-bypass-bench eco-bypass-synth eco-bypass-bench-faults

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

BYPASS_PATCHES := $(sort $(wildcard $(BYPASS_DIR)/rtl/*.patch)) \
                  $(sort $(wildcard $(BYPASS_DIR)/model/*.patch)) \
                  $(sort $(wildcard $(BYPASS_DIR)/tb/*.patch))
BYPASS_TB      := tb/dei_tb_pkg.sv tb/dei_tb_axil.sv tb/dei_tb_vin.sv tb/dei_tb_vout.sv tb/dei_tb.sv
BYPASS_SIM     := $(sort $(wildcard sim/macros/*.sv)) $(sort $(wildcard sim/cells/*.sv))
BYPASS_INPUTS  := rtl/files.f $(shell cat rtl/files.f) $(BYPASS_TB) $(BYPASS_SIM) \
                  $(sort $(wildcard model/*.py)) $(sort $(shell find tests/cases -type f)) \
                  $(BYPASS_PATCHES) $(BYPASS_DIR)/apply.sh

# File list of the bench, with paths relative to the copy
BYPASS_FILES   := $(BYPASS_BUILD)/dei_tb.f
BYPASS_RTL      = $(addprefix $(BYPASS_BUILD)/,$(TOP_RTL))

eco-bypass-sources: $(BYPASS_FILES)

# Every patch meets a fresh copy of the file it was made from. The cases are
# written again by the patched generator, and those of the base must come out
# unchanged beside the new expected beats of bypassed tiles.
$(BYPASS_FILES): $(call stamp,eco_bypass_sources,$(BYPASS_INPUTS))
	rm -rf $(addprefix $(BYPASS_BUILD)/,rtl sim tb model tests)
	mkdir -p $(BYPASS_BUILD)/tb $(BYPASS_BUILD)/model $(BYPASS_BUILD)/tests $(BYPASS_LOGS)
	cp -r rtl sim $(BYPASS_BUILD)/
	cp $(BYPASS_TB) $(BYPASS_BUILD)/tb/
	cp model/*.py $(BYPASS_BUILD)/model/
	cp -r tests/cases $(BYPASS_BUILD)/tests/
	$(BYPASS_DIR)/apply.sh $(BYPASS_BUILD) $(BYPASS_PATCHES)
	python3 $(BYPASS_BUILD)/model/gen_cases.py > $(BYPASS_LOGS)/gen_cases.log 2>&1 \
	    || { tail -5 $(BYPASS_LOGS)/gen_cases.log; exit 1; }
	diff -r -x vout_bypass.hex tests/cases $(BYPASS_BUILD)/tests/cases
	python3 $(BYPASS_BUILD)/model/test_model.py > $(BYPASS_LOGS)/test_model.log 2>&1 \
	    || { grep FAIL $(BYPASS_LOGS)/test_model.log; exit 1; }
	@tail -n 1 $(BYPASS_LOGS)/test_model.log
	printf '%s\n' $(BYPASS_SIM) $(shell cat rtl/files.f) $(BYPASS_TB) > $@

$(BYPASS_RTL): $(BYPASS_FILES) ;

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# Runs after those of the base bench, each a +test of its own
BYPASS_TESTS  := bypass bypass_mid_tile bypass_idle bypass_reset_axi bypass_reset_core bypass_start

eco-bypass-bench: $(BYPASS_FILES)
	@$(BYPASS_DIR)/run_bench.sh $(BYPASS_BUILD)/bench designs/dei_top.json "$(BYPASS_TESTS)" \
	    $(call unit_sim,$(BYPASS_FILES),dei_tb) $(CHECK_SIM_ARGS)

# Each fault patch names the test that must catch it and what must report it
BYPASS_FAULTS := $(sort $(wildcard $(BYPASS_DIR)/faults/*.patch))

eco-bypass-bench-faults: $(BYPASS_FILES)
	@python3 $(BYPASS_DIR)/run_faults.py $(BYPASS_BUILD) $(BYPASS_BUILD)/faults --design designs/dei_top.json \
	    --sim "$(call unit_sim,{files},dei_tb) $(CHECK_SIM_ARGS) {args}" $(BYPASS_FAULTS)

# ------------------------------------------------------------------------------
# Synthesis, as the top's
# ------------------------------------------------------------------------------

BYPASS_SYNTH   := $(BYPASS_BUILD)/1_synth
BYPASS_NETLIST := $(BYPASS_SYNTH)/dei_top.v

eco-bypass-synth: $(BYPASS_NETLIST)

$(BYPASS_NETLIST): $(call stamp,eco_bypass_synth,$(BYPASS_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TILE_LIB_SS) \
                    tools/tools.mk flow/common/platform.mk)
	@mkdir -p $(BYPASS_SYNTH) $(BYPASS_LOGS)
	env $(TOP_ENV) RTL_FILES="$(BYPASS_RTL)" SDC_FILE=$(TOP_SDC) SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    LIBS_SS="$(LIBS_SS) $(TOP_MACRO_LIBS)" \
	    SYNTH_DONT_USE="$(DONT_USE) $(SYNTH_EXTRA_DONT_USE)" SYNTH_OUT=$(BYPASS_SYNTH) \
	    $(SYNTH) > $(BYPASS_LOGS)/1_synth.log 2>&1 || { tail -20 $(BYPASS_LOGS)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BYPASS_LOGS)/1_synth.log || true
