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
TILE_LIB_FF  ?= $(BUILD)/tile/views/dei_tile_ff.lib
TILE_GDS     ?= $(BUILD)/tile/7_recover.gds

# The SRAMs have a typical view alone, which serves both corners
SRAM_LIBS         := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib \
                     $(LIB_DIR)/fakeram_256x128.lib
TOP_MACRO_LIBS    := $(SRAM_LIBS) $(TILE_LIB_SS)
TOP_MACRO_LIBS_FF := $(SRAM_LIBS) $(TILE_LIB_FF)
TOP_SCRIPTS       := flow/top/settings.tcl

# Environment shared by every stage of the top
TOP_ENV = DESIGN_TOP=dei_top FLOW_COMMON=flow/common FLOW_SDC=$(TOP_SDC) \
          SCAN_ENABLE=scan_en TEST_PORTS="scan_en scan_mode" THREADS=$(THREADS) TILE_LEF=$(TILE_LEF) \
          TILE_LIB_SS=$(TILE_LIB_SS) \
          TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
          MACRO_LIBS_SS="$(TOP_MACRO_LIBS)" MACRO_LIBS_FF="$(TOP_MACRO_LIBS_FF)"

.PHONY: top top-synth top-floorplan top-pdn top-sources top-place top-cts top-route top-eco top-recover top-gds top-views
.PHONY: top-picture top-picture-routed top-sdc top-early top-design top-clean

top: top-sdc top-gds top-views top-picture

# ------------------------------------------------------------------------------
# 1 Synthesis
# ------------------------------------------------------------------------------

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(call stamp,top_synth,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TILE_LIB_SS) tools/tools.mk \
                  flow/common/platform.mk)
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

$(TOP_BUILD)/2_floorplan.odb: $(call stamp,top_floorplan,$(TOP_NETLIST) $(TOP_SDC) $(TILE_LEF) $(TOP_SCRIPTS) \
    flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl flow/common/scan_swap.tcl)
	@mkdir -p $(TOP_LOGS)
	env $(TOP_ENV) SYNTH_NETLIST=$(TOP_NETLIST) STAGE_OUT=$(TOP_BUILD)/2_floorplan \
	    $(PNR) -log $(TOP_LOGS)/2_floorplan.log flow/top/floorplan.tcl > /dev/null
	@grep -h "^Floorplan:\|^Macros:" $(TOP_LOGS)/2_floorplan.log

# ------------------------------------------------------------------------------
# 3 Power grid
# ------------------------------------------------------------------------------

top-pdn: $(TOP_BUILD)/3_pdn.odb

$(TOP_BUILD)/3_pdn.odb: $(call stamp,top_pdn,$(TOP_BUILD)/2_floorplan.odb $(TOP_SCRIPTS) flow/top/pdn.tcl)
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

$(TOP_BUILD)/4_place.odb: $(call stamp,top_place,$(TOP_BUILD)/3_pdn.odb $(TOP_SDC) $(TOP_SCRIPTS) \
    flow/top/place.tcl flow/top/scan_chains.tcl flow/top/pins.tcl flow/common/release_scan_enable.tcl \
    flow/common/spares.tcl)
	env $(TOP_ENV) STAGE_IN=$(TOP_BUILD)/3_pdn STAGE_OUT=$(TOP_BUILD)/4_place \
	    STAGE_REPORTS=$(TOP_REPORTS)/4_place \
	    $(PNR) -log $(TOP_LOGS)/4_place.log flow/top/place.tcl > /dev/null
	@grep -h "^Scan:\|^Placed:" $(TOP_LOGS)/4_place.log
	@cat $(TOP_REPORTS)/4_place/area.rpt

# ------------------------------------------------------------------------------
# 5 Clock root, trees and repair at both corners
# ------------------------------------------------------------------------------

top-cts: $(TOP_BUILD)/5_cts.odb

$(TOP_BUILD)/5_cts.odb: $(call stamp,top_cts,$(TOP_BUILD)/4_place.odb $(TOP_SDC) $(TOP_SCRIPTS) \
    $(TILE_LIB_SS) $(TILE_LIB_FF) flow/top/cts.tcl flow/common/read_corners.tcl)
	env $(TOP_ENV) STAGE_IN=$(TOP_BUILD)/4_place STAGE_OUT=$(TOP_BUILD)/5_cts \
	    STAGE_REPORTS=$(TOP_REPORTS)/5_cts \
	    $(PNR) -log $(TOP_LOGS)/5_cts.log flow/top/cts.tcl > /dev/null
	@grep -h "^Root:\|^SRAMs:" $(TOP_LOGS)/5_cts.log
	@cat $(TOP_REPORTS)/5_cts/worst_slack.rpt $(TOP_REPORTS)/5_cts/tns.rpt

# ------------------------------------------------------------------------------
# 6 Routing and fill
# ------------------------------------------------------------------------------

top-route: $(TOP_BUILD)/6_route.odb

$(TOP_BUILD)/6_route.odb: $(call stamp,top_route,$(TOP_BUILD)/5_cts.odb $(TOP_SDC) $(TOP_SCRIPTS) \
    flow/top/route.tcl flow/common/extract.tcl)
	env $(TOP_ENV) STAGE_IN=$(TOP_BUILD)/5_cts STAGE_OUT=$(TOP_BUILD)/6_route \
	    STAGE_REPORTS=$(TOP_REPORTS)/6_route \
	    $(PNR) -log $(TOP_LOGS)/6_route.log flow/top/route.tcl > /dev/null
	@cat $(TOP_REPORTS)/6_route/worst_slack.rpt $(TOP_REPORTS)/6_route/tns.rpt

# ------------------------------------------------------------------------------
# 7 Timing ECO on the routed database
# ------------------------------------------------------------------------------

top-eco: $(TOP_BUILD)/7_eco.odb

$(TOP_BUILD)/7_eco.odb: $(call stamp,top_eco,$(TOP_BUILD)/6_route.odb $(TOP_SDC) $(TOP_SCRIPTS) \
    flow/top/eco.tcl flow/common/extract.tcl)
	env $(TOP_ENV) STAGE_IN=$(TOP_BUILD)/6_route STAGE_OUT=$(TOP_BUILD)/7_eco \
	    STAGE_REPORTS=$(TOP_REPORTS)/7_eco \
	    $(PNR) -log $(TOP_LOGS)/7_eco.log flow/top/eco.tcl > /dev/null
	@grep -h "^ECO:" $(TOP_LOGS)/7_eco.log
	@cat $(TOP_REPORTS)/7_eco/worst_slack.rpt $(TOP_REPORTS)/7_eco/tns.rpt

# ------------------------------------------------------------------------------
# 8 Power recovery: threshold voltage swaps, read by the views and sign-off
# ------------------------------------------------------------------------------

top-recover: $(TOP_BUILD)/8_recover.odb

$(TOP_BUILD)/8_recover.odb: $(call stamp,top_recover,$(TOP_BUILD)/7_eco.odb $(TOP_SDC) $(TOP_SCRIPTS) \
                              flow/top/recover.tcl flow/top/input_chains.tcl flow/common/recover_power.tcl)
	env $(TOP_ENV) STAGE_IN=$(TOP_BUILD)/7_eco STAGE_OUT=$(TOP_BUILD)/8_recover \
	    STAGE_REPORTS=$(TOP_REPORTS)/8_recover \
	    $(PNR) -log $(TOP_LOGS)/8_recover.log flow/top/recover.tcl > /dev/null
	@grep -h "^Recovery:" $(TOP_LOGS)/8_recover.log
	@cat $(TOP_REPORTS)/8_recover/worst_slack.rpt

# ------------------------------------------------------------------------------
# GDS with the tiles' layouts; the SRAMs have abstracts alone
# ------------------------------------------------------------------------------

top-gds: $(TOP_BUILD)/8_recover.gds

$(TOP_BUILD)/8_recover.gds: $(call stamp,top_gds,$(TOP_BUILD)/8_recover.odb $(TILE_GDS) flow/common/gds_merge.py)
	env LAYOUT_DEF=$(TOP_BUILD)/8_recover.def LAYOUT_GDS=$@ EXTRA_LEFS="$(MACRO_LEFS) $(TILE_LEF)" \
	    EXTRA_GDS=$(TILE_GDS) GDS_ALLOW_EMPTY="fakeram*" \
	    klayout -zz -r flow/common/gds_merge.py > $(TOP_LOGS)/gds.log 2>&1 || { tail -5 $(TOP_LOGS)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Views for the SoC: abstract, netlist, parasitics and a timing model a corner
# ------------------------------------------------------------------------------

TOP_VIEWS := $(TOP_BUILD)/views

top-views: $(TOP_VIEWS)/dei_top_ss.lib $(TOP_VIEWS)/dei_top_tt.lib $(TOP_VIEWS)/dei_top_ff.lib

TOP_VIEW_LIBS_ss = $(LIBS_SS) $(SRAM_LIBS) $(TILE_LIB_SS)
TOP_VIEW_LIBS_tt = $(LIBS_TT) $(SRAM_LIBS) $(BUILD)/tile/views/dei_tile_tt.lib
TOP_VIEW_LIBS_ff = $(LIBS_FF) $(SRAM_LIBS) $(TILE_LIB_FF)

$(TOP_VIEWS)/dei_top_%.lib: $(call stamp,top_views,$(TOP_BUILD)/8_recover.odb $(TOP_SDC) flow/top/views.tcl)
	env $(TOP_ENV) STAGE_IN=$(TOP_BUILD)/8_recover VIEWS_DIR=$(TOP_VIEWS) \
	    VIEW_CORNER=$* VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" \
	    $(PNR) -log $(TOP_LOGS)/views_$*.log flow/top/views.tcl > /dev/null

# ------------------------------------------------------------------------------
# Picture, early sign-off and design check
# ------------------------------------------------------------------------------

# Display settings apply only in the GUI, which the script leaves itself
top-picture: $(TOP_BUILD)/dei_top_placed.png

$(TOP_BUILD)/dei_top_placed.png: $(call stamp,top_picture,$(TOP_BUILD)/4_place.odb flow/top/picture.tcl)
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_BUILD)/4_place.def PICTURE=$@ \
	    $(subst -exit,-gui,$(OPENROAD)) flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1

# The routed top after its ECO stage, smaller, for the README
top-picture-routed: $(TOP_BUILD)/dei_top_routed.png

$(TOP_BUILD)/dei_top_routed.png: $(call stamp,top_picture_routed,$(TOP_BUILD)/8_recover.odb flow/top/picture.tcl)
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_BUILD)/8_recover.def PICTURE=$@ PICTURE_WIDTH=1000 \
	    $(subst -exit,-gui,$(OPENROAD)) flow/top/picture.tcl > $(TOP_LOGS)/picture_routed.log 2>&1

top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/dei_top.toml -j $(THREADS) --early $(TOP_BUILD)/4_place.def \
	    --out $(BUILD)/signoff_early_top

top-design:
	signoff validate signoff/dei_top.toml
	signoff run signoff/dei_top.toml --only lock,design --out $(BUILD)/signoff_top_design

top-clean:
	rm -rf $(TOP_BUILD)/1_synth $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.v \
	    $(TOP_BUILD)/*.png $(TOP_REPORTS) $(TOP_LOGS)

# ------------------------------------------------------------------------------
# Slack of the register copies
# ------------------------------------------------------------------------------

.PHONY: top-copy-slack

top-copy-slack: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/8_recover.odb flow/top/copy_slack.tcl
	env $(TOP_ENV) STAGE_IN=$(TOP_BUILD)/4_place COPY_STAGE=placed COPY_SLACK_OUT=$(TOP_REPORTS)/copy_slack_placed.txt \
	    $(PNR) -log $(TOP_LOGS)/copy_slack_placed.log flow/top/copy_slack.tcl > /dev/null
	env $(TOP_ENV) STAGE_IN=$(TOP_BUILD)/8_recover COPY_STAGE=routed COPY_SLACK_OUT=$(TOP_REPORTS)/copy_slack_routed.txt \
	    $(PNR) -log $(TOP_LOGS)/copy_slack_routed.log flow/top/copy_slack.tcl > /dev/null
	@cat $(TOP_REPORTS)/copy_slack_placed.txt $(TOP_REPORTS)/copy_slack_routed.txt

# ------------------------------------------------------------------------------
# Offsets of the clock branches from the port budgets' reference
# ------------------------------------------------------------------------------

.PHONY: top-clock-offsets

# One session a corner on the final database, as sign-off times the ports
TOP_OFFSET_STAGE ?= 8_recover

top-clock-offsets: $(TOP_BUILD)/$(TOP_OFFSET_STAGE).odb flow/top/clock_offsets.tcl
	@mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	@for corner in ss ff; do \
	    libs="$(TOP_VIEW_LIBS_ss)"; [ $$corner = ff ] && libs="$(TOP_VIEW_LIBS_ff)"; \
	    env $(TOP_ENV) STAGE_IN=$(TOP_BUILD)/$(TOP_OFFSET_STAGE) OFFSET_CORNER=$$corner OFFSET_LIBS="$$libs" \
	        OFFSET_OUT=$(TOP_REPORTS)/clock_offsets_$(TOP_OFFSET_STAGE)_$$corner.txt \
	        $(PNR) -log $(TOP_LOGS)/clock_offsets_$$corner.log flow/top/clock_offsets.tcl > /dev/null \
	        || { tail -20 $(TOP_LOGS)/clock_offsets_$$corner.log; exit 1; }; \
	    cat $(TOP_REPORTS)/clock_offsets_$(TOP_OFFSET_STAGE)_$$corner.txt; \
	done
