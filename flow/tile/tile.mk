# ==============================================================================
# tile.mk
# Array tile stages, each kept as a database
# ==============================================================================

TILE_BUILD   := $(BUILD)/tile
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_LOGS    := $(TILE_BUILD)/logs

TILE_RTL     := rtl/dei_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC     := constraints/dei_tile.func.sdc
TILE_NETLIST := $(TILE_BUILD)/1_synth/dei_tile.v

# Environment shared by every stage of the tile
TILE_ENV = DESIGN_TOP=dei_tile FLOW_COMMON=flow/common FLOW_SDC=$(TILE_SDC) \
           SCAN_ENABLE=scan_en SCAN_CHAINS=2 THREADS=$(THREADS)

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-route tile-recover tile-gds tile-views tile-picture tile-check tile-early tile-clean tile-stage-slack

tile: tile-gds tile-views tile-check tile-picture

# ------------------------------------------------------------------------------
# 1 Synthesis
# ------------------------------------------------------------------------------

tile-synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(call stamp,tile_synth,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/platform.mk)
	@mkdir -p $(TILE_BUILD)/1_synth $(TILE_LOGS)
	env $(TILE_ENV) RTL_FILES="$(TILE_RTL)" SDC_FILE=$(TILE_SDC) SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    SYNTH_DONT_USE="$(DONT_USE) $(SYNTH_EXTRA_DONT_USE)" SYNTH_OUT=$(TILE_BUILD)/1_synth \
	    $(SYNTH) > $(TILE_LOGS)/1_synth.log 2>&1 || { tail -20 $(TILE_LOGS)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(TILE_LOGS)/1_synth.log || true

# ------------------------------------------------------------------------------
# 2 Floorplan: outline, scan flops, taps and pins
# ------------------------------------------------------------------------------

tile-floorplan: $(TILE_BUILD)/2_floorplan.odb

$(TILE_BUILD)/2_floorplan.odb: $(call stamp,tile_floorplan,$(TILE_NETLIST) $(TILE_SDC) flow/tile/floorplan.tcl \
                                 flow/common/scan_swap.tcl flow/common/read_libraries.tcl)
	@mkdir -p $(TILE_LOGS)
	env $(TILE_ENV) SYNTH_NETLIST=$(TILE_NETLIST) STAGE_OUT=$(TILE_BUILD)/2_floorplan \
	    $(PNR) -log $(TILE_LOGS)/2_floorplan.log flow/tile/floorplan.tcl > /dev/null

# ------------------------------------------------------------------------------
# 3 Power grid
# ------------------------------------------------------------------------------

tile-pdn: $(TILE_BUILD)/3_pdn.odb

$(TILE_BUILD)/3_pdn.odb: $(call stamp,tile_pdn,$(TILE_BUILD)/2_floorplan.odb flow/tile/pdn.tcl)
	env $(TILE_ENV) STAGE_IN=$(TILE_BUILD)/2_floorplan STAGE_OUT=$(TILE_BUILD)/3_pdn \
	    $(PNR) -log $(TILE_LOGS)/3_pdn.log flow/tile/pdn.tcl > /dev/null

# ------------------------------------------------------------------------------
# 4 Placement: timing-driven placement, port buffers and repair
# ------------------------------------------------------------------------------

tile-place: $(TILE_BUILD)/4_place.odb

$(TILE_BUILD)/4_place.odb: $(call stamp,tile_place,$(TILE_BUILD)/3_pdn.odb $(TILE_SDC) flow/tile/place.tcl \
                             flow/common/release_scan_enable.tcl flow/common/spares.tcl $(PNR_HOOK_PLACE_REPORT))
	env $(TILE_ENV) STAGE_IN=$(TILE_BUILD)/3_pdn STAGE_OUT=$(TILE_BUILD)/4_place \
	    STAGE_REPORTS=$(TILE_REPORTS)/4_place \
	    $(PNR) -log $(TILE_LOGS)/4_place.log flow/tile/place.tcl > /dev/null
	@cat $(TILE_REPORTS)/4_place/worst_slack.rpt $(TILE_REPORTS)/4_place/tns.rpt

# ------------------------------------------------------------------------------
# 5 Clock tree, scan chains and repair at both corners
# ------------------------------------------------------------------------------

tile-cts: $(TILE_BUILD)/5_cts.odb

$(TILE_BUILD)/5_cts.odb: $(call stamp,tile_cts,$(TILE_BUILD)/4_place.odb $(TILE_SDC) flow/tile/cts.tcl \
                           flow/common/read_corners.tcl flow/common/scan_stitch.tcl)
	env $(TILE_ENV) STAGE_IN=$(TILE_BUILD)/4_place STAGE_OUT=$(TILE_BUILD)/5_cts \
	    STAGE_REPORTS=$(TILE_REPORTS)/5_cts \
	    $(PNR) -log $(TILE_LOGS)/5_cts.log flow/tile/cts.tcl > /dev/null
	@cat $(TILE_REPORTS)/5_cts/worst_slack.rpt $(TILE_REPORTS)/5_cts/tns.rpt

# ------------------------------------------------------------------------------
# 6 Routing and fill
# ------------------------------------------------------------------------------

tile-route: $(TILE_BUILD)/6_route.odb

$(TILE_BUILD)/6_route.odb: $(call stamp,tile_route,$(TILE_BUILD)/5_cts.odb $(TILE_SDC) flow/tile/route.tcl)
	env $(TILE_ENV) STAGE_IN=$(TILE_BUILD)/5_cts STAGE_OUT=$(TILE_BUILD)/6_route \
	    STAGE_REPORTS=$(TILE_REPORTS)/6_route \
	    $(PNR) -log $(TILE_LOGS)/6_route.log flow/tile/route.tcl > /dev/null
	@cat $(TILE_REPORTS)/6_route/worst_slack.rpt $(TILE_REPORTS)/6_route/tns.rpt

# ------------------------------------------------------------------------------
# 7 Power recovery: threshold voltage swaps on the routed extraction
# ------------------------------------------------------------------------------

tile-recover: $(TILE_BUILD)/7_recover.odb

$(TILE_BUILD)/7_recover.odb: $(call stamp,tile_recover,$(TILE_BUILD)/6_route.odb $(TILE_SDC) flow/tile/recover.tcl \
                               flow/common/recover_power.tcl flow/common/extract.tcl)
	env $(TILE_ENV) STAGE_IN=$(TILE_BUILD)/6_route STAGE_OUT=$(TILE_BUILD)/7_recover \
	    STAGE_REPORTS=$(TILE_REPORTS)/7_recover \
	    $(PNR) -log $(TILE_LOGS)/7_recover.log flow/tile/recover.tcl > /dev/null
	@grep -h "^Recovery:" $(TILE_LOGS)/7_recover.log
	@cat $(TILE_REPORTS)/7_recover/worst_slack.rpt

# ------------------------------------------------------------------------------
# GDS of the routed tile
# ------------------------------------------------------------------------------

tile-gds: $(TILE_BUILD)/7_recover.gds

$(TILE_BUILD)/7_recover.gds: $(call stamp,tile_gds,$(TILE_BUILD)/7_recover.odb flow/common/gds_merge.py)
	env LAYOUT_DEF=$(TILE_BUILD)/7_recover.def LAYOUT_GDS=$@ EXTRA_LEFS= EXTRA_GDS= \
	    klayout -zz -r flow/common/gds_merge.py > $(TILE_LOGS)/gds.log 2>&1 || { tail -5 $(TILE_LOGS)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Views for the top: abstract, netlist and a timing model for each corner
# ------------------------------------------------------------------------------

TILE_VIEWS := $(TILE_BUILD)/views

tile-views: $(TILE_VIEWS)/dei_tile_ss.lib $(TILE_VIEWS)/dei_tile_tt.lib $(TILE_VIEWS)/dei_tile_ff.lib

VIEW_LIBS_ss = $(LIBS_SS)
VIEW_LIBS_tt = $(LIBS_TT)
VIEW_LIBS_ff = $(LIBS_FF)

$(TILE_VIEWS)/dei_tile_%.lib: $(call stamp,tile_views,$(TILE_BUILD)/7_recover.odb $(TILE_SDC) flow/tile/views.tcl \
                                 flow/common/extract.tcl)
	env $(TILE_ENV) STAGE_IN=$(TILE_BUILD)/7_recover VIEWS_DIR=$(TILE_VIEWS) \
	    VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	    $(PNR) -log $(TILE_LOGS)/views_$*.log flow/tile/views.tcl > /dev/null

# ------------------------------------------------------------------------------
# Worst setup slack of each pipeline stage, at SS on the recovered extraction
# ------------------------------------------------------------------------------

tile-stage-slack: $(TILE_BUILD)/7_recover.odb flow/tile/stage_slack.tcl
	env $(TILE_ENV) STAGE_IN=$(TILE_BUILD)/7_recover TILE_SPEF=$(TILE_BUILD)/7_recover.spef \
	    STAGE_SLACK_OUT=$(TILE_REPORTS)/stage_slack.txt \
	    $(PNR) -log $(TILE_LOGS)/stage_slack.log flow/tile/stage_slack.tcl > /dev/null
	@cat $(TILE_REPORTS)/stage_slack.txt

# ------------------------------------------------------------------------------
# Picture, floorplan check and early sign-off of the placed tile
# ------------------------------------------------------------------------------

tile-picture: $(TILE_BUILD)/dei_tile_placed.png

$(TILE_BUILD)/dei_tile_placed.png: $(call stamp,tile_picture,$(TILE_BUILD)/4_place.odb flow/common/picture.tcl)
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TILE_BUILD)/4_place.def EXTRA_LEFS= PICTURE=$@ \
	    $(OPENROAD) flow/common/picture.tcl > $(TILE_LOGS)/picture.log 2>&1

# The check reads the placed tile unless given another layout
TILE_CHECK_DEF ?= $(TILE_BUILD)/4_place.def

tile-check: $(TILE_BUILD)/4_place.odb flow/check_floorplan.tcl flow/tile/floorplan_rules.tcl \
            flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/route.tcl
	env LAYOUT_DEF=$(TILE_CHECK_DEF) EXTRA_LEFS= RULES=flow/tile/floorplan_rules.tcl \
	    FLOW_SCRIPTS="flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/route.tcl" \
	    $(OPENROAD) flow/check_floorplan.tcl

tile-early: $(TILE_BUILD)/4_place.odb
	signoff run signoff/dei_tile.toml -j $(THREADS) --early $(TILE_BUILD)/4_place.def \
	    --out $(BUILD)/signoff_early_tile

tile-clean:
	rm -rf $(TILE_BUILD)/1_synth $(TILE_BUILD)/*.odb $(TILE_BUILD)/*.def $(TILE_BUILD)/*.gds \
	       $(TILE_BUILD)/*.png $(TILE_BUILD)/views $(TILE_BUILD)/equiv $(TILE_REPORTS) $(TILE_LOGS)
