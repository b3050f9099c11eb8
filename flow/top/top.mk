# ==============================================================================
# top.mk
# Stages of the top level, one database each
# ==============================================================================

TOP_BUILD   := $(BUILD)/top
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS    := $(TOP_BUILD)/logs

# The tiles are hard macros here, so their RTL stays out of the top's netlist
TOP_RTL      := $(filter-out rtl/tile/%,$(shell cat rtl/files.f))
TOP_SDC      := constraints/dei_top.func.sdc
TOP_SDCS     := constraints/dei_top.func.sdc constraints/dei_top.shift.sdc
TOP_NETLIST  := $(TOP_BUILD)/1_synth/dei_top.v

# Views of the hardened tile from its own flow
TILE_LEF     ?= $(BUILD)/tile/views/dei_tile.lef
TILE_LIB_SS  ?= $(BUILD)/tile/views/dei_tile_ss.lib

TOP_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib \
                  $(LIB_DIR)/fakeram_256x128.lib $(TILE_LIB_SS)
TOP_SCRIPTS    := flow/top/settings.tcl

# Environment shared by every stage of the top
TOP_ENV = DESIGN_TOP=dei_top FLOW_COMMON=flow/common FLOW_SDC=$(TOP_SDC) \
          SCAN_ENABLE=scan_en THREADS=$(THREADS) TILE_LEF=$(TILE_LEF) \
          TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)"

.PHONY: top top-synth top-floorplan top-pdn top-sources top-place top-picture top-sdc top-early
.PHONY: top-design top-clean

top: top-sdc top-place top-picture

# ------------------------------------------------------------------------------
# 1 Synthesis
# ------------------------------------------------------------------------------

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TILE_LIB_SS)
	@mkdir -p $(TOP_BUILD)/1_synth $(TOP_LOGS)
	env $(TOP_ENV) RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    LIBS_SS="$(LIBS_SS) $(TOP_MACRO_LIBS)" \
	    SYNTH_DONT_USE="$(DONT_USE) $(SYNTH_EXTRA_DONT_USE)" SYNTH_OUT=$(TOP_BUILD)/1_synth \
	    $(SYNTH) > $(TOP_LOGS)/1_synth.log 2>&1 || { tail -20 $(TOP_LOGS)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(TOP_LOGS)/1_synth.log || true

# ------------------------------------------------------------------------------
# Constraints read against the netlist
# ------------------------------------------------------------------------------

# Each mode's SDC is read in a session of its own. A name that matches nothing
# only warns there, so the log is searched for it.
top-sdc: $(TOP_NETLIST) $(TOP_SDCS) flow/top/read_constraints.tcl
	@mkdir -p $(TOP_LOGS)
	@for sdc in $(TOP_SDCS); do \
	    log=$(TOP_LOGS)/sdc_$$(basename $$sdc .sdc).log; \
	    env $(TOP_ENV) SYNTH_NETLIST=$(TOP_NETLIST) MODE_SDC=$$sdc \
	        $(OPENROAD) flow/top/read_constraints.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    if grep -E "not found|ERROR|Error" $$log; then \
	        echo "$$sdc: names that match nothing or errors, see $$log"; exit 1; \
	    fi; \
	    grep -h "^Constraints:" $$log; \
	done

# ------------------------------------------------------------------------------
# 2 Floorplan: outline, scan flops, macros, taps and pins
# ------------------------------------------------------------------------------

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TILE_LEF) $(TOP_SCRIPTS) \
    flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl flow/common/scan_swap.tcl
	@mkdir -p $(TOP_LOGS)
	env $(TOP_ENV) SYNTH_NETLIST=$(TOP_NETLIST) STAGE_OUT=$(TOP_BUILD)/2_floorplan \
	    $(PNR) -log $(TOP_LOGS)/2_floorplan.log flow/top/floorplan.tcl > /dev/null
	@grep -h "^Floorplan:\|^Macros:" $(TOP_LOGS)/2_floorplan.log

# ------------------------------------------------------------------------------
# 3 Power grid
# ------------------------------------------------------------------------------

top-pdn: $(TOP_BUILD)/3_pdn.odb

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_SCRIPTS) flow/top/pdn.tcl
	env $(TOP_ENV) STAGE_IN=$(TOP_BUILD)/2_floorplan STAGE_OUT=$(TOP_BUILD)/3_pdn \
	    $(PNR) -log $(TOP_LOGS)/3_pdn.log flow/top/pdn.tcl > /dev/null

# Feed points of the SoC's bumps, for the power table of the sign-off file
top-sources: $(TOP_BUILD)/3_pdn.odb flow/top/power_sources.tcl
	env $(TOP_ENV) STAGE_IN=$(TOP_BUILD)/3_pdn SOURCES_OUT=$(TOP_BUILD)/power_sources.toml \
	    $(PNR) -log $(TOP_LOGS)/power_sources.log flow/top/power_sources.tcl > /dev/null
	@grep -h "^Sources:" $(TOP_LOGS)/power_sources.log

# ------------------------------------------------------------------------------
# 4 Placement: chains, timing-driven placement and port buffers
# ------------------------------------------------------------------------------

top-place: $(TOP_BUILD)/4_place.odb

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_SDC) $(TOP_SCRIPTS) \
    flow/top/place.tcl flow/top/scan_chains.tcl
	env $(TOP_ENV) STAGE_IN=$(TOP_BUILD)/3_pdn STAGE_OUT=$(TOP_BUILD)/4_place \
	    STAGE_REPORTS=$(TOP_REPORTS)/4_place \
	    $(PNR) -log $(TOP_LOGS)/4_place.log flow/top/place.tcl > /dev/null
	@grep -h "^Scan:\|^Placed:" $(TOP_LOGS)/4_place.log
	@cat $(TOP_REPORTS)/4_place/area.rpt

# ------------------------------------------------------------------------------
# Picture, early sign-off and design check
# ------------------------------------------------------------------------------

# Display settings apply only in the GUI, which the script leaves itself
top-picture: $(TOP_BUILD)/dei_top_placed.png

$(TOP_BUILD)/dei_top_placed.png: $(TOP_BUILD)/4_place.odb flow/top/picture.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_BUILD)/4_place.def PICTURE=$@ \
	    $(subst -exit,-gui,$(OPENROAD)) flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1

top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/dei_top.toml -j $(THREADS) --early $(TOP_BUILD)/4_place.def \
	    --out $(BUILD)/signoff_early_top

top-design:
	signoff validate signoff/dei_top.toml
	signoff run signoff/dei_top.toml --only lock,design --out $(BUILD)/signoff_top_design

top-clean:
	rm -rf $(TOP_BUILD)/1_synth $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.v \
	    $(TOP_BUILD)/*.png $(TOP_REPORTS) $(TOP_LOGS)
