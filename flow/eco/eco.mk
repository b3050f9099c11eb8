# ==============================================================================
# eco.mk
# Metal-only CTRL.BYPASS change on the routed top
# ==============================================================================

ECO_BUILD   := $(BUILD)/eco_bypass
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_START   := $(BUILD)/top/8_recover
ECO_DIGEST  := flow/digest/dei_top.digest
ECO_NETS    := $(ECO_BUILD)/eco_nets.txt
ECO_REGIONS := $(ECO_BUILD)/eco_regions.txt

# Layout views that every step of the change reads
ECO_ENV = $(TOP_ENV) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
          LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: eco-bypass eco-bypass-layout eco-bypass-start eco-bypass-connect eco-bypass-route eco-bypass-finish
.PHONY: eco-bypass-gds eco-bypass-views eco-bypass-wiring eco-bypass-start-faults

# Spares that the change takes into use, for the floorplan check of its layout
ECO_SPARES := 42

eco-bypass: eco-bypass-layout eco-bypass-wiring equiv-bypass

eco-bypass-layout: eco-bypass-synth eco-bypass-gds eco-bypass-views $(ECO_BUILD)/four_state.f

# The four-state check's file list, on the patched copies
$(ECO_BUILD)/four_state.f: $(BYPASS_FILES) rtl/files.f
	printf '$(ECO_BUILD)/%s\n' $$(cat rtl/files.f) > $@

# ------------------------------------------------------------------------------
# 1 Start: the rebuilt routed top against the release's base layers
# ------------------------------------------------------------------------------

eco-bypass-start: $(ECO_BUILD)/start.ok

$(ECO_BUILD)/start.ok: $(ECO_START).odb $(call stamp,eco_start,$(ECO_START).def $(ECO_DIGEST) flow/common/base_digest.py)
	@mkdir -p $(ECO_BUILD)
	python3 flow/common/base_digest.py check $(ECO_DIGEST) $(ECO_START).def
	@touch $@

# One cell moved by a site in a copy of the start must stop the change
eco-bypass-start-faults: $(ECO_BUILD)/start.ok
	@mkdir -p $(ECO_BUILD)/faults
	@python3 flow/common/base_digest.py move-cell $(ECO_START).def $(ECO_BUILD)/faults/moved_start.def
	@if python3 flow/common/base_digest.py check $(ECO_DIGEST) $(ECO_BUILD)/faults/moved_start.def \
	        > $(ECO_BUILD)/faults/moved_start.log; then \
	    echo "ECO START FAULTS FAIL: a start with a moved cell matched the digest"; exit 1; \
	fi
	@tail -n 1 $(ECO_BUILD)/faults/moved_start.log
	@echo "ECO START FAULTS PASS: a start with one cell moved was refused"

# ------------------------------------------------------------------------------
# 2 Spares joined to the change's nets
# ------------------------------------------------------------------------------

eco-bypass-connect: $(ECO_BUILD)/8_connect.odb

$(ECO_BUILD)/nets.tcl: $(call stamp,eco_nets,$(ECO_BUILD)/start.ok $(ECO_START).v flow/eco/bypass_nets.py)
	@mkdir -p $(ECO_LOGS)
	python3 flow/eco/bypass_nets.py $(ECO_START).v $@ --lib $(LIBS_SS) > $(ECO_LOGS)/nets.log \
	    || { cat $(ECO_LOGS)/nets.log; rm -f $@; exit 1; }

$(ECO_BUILD)/8_connect.odb: $(call stamp,eco_connect,$(ECO_BUILD)/nets.tcl $(ECO_START).odb flow/eco/bypass.tcl)
	env $(ECO_ENV) STAGE_IN=$(ECO_START) STAGE_OUT=$(ECO_BUILD)/8_connect BYPASS_NETS=$(ECO_BUILD)/nets.tcl \
	    ECO_NETS=$(ECO_NETS) ECO_REGISTERS=$(ECO_BUILD)/registers.txt \
	    $(PNR) -log $(ECO_LOGS)/8_connect.log flow/eco/bypass.tcl > /dev/null
	@grep -h "^Spare:\|^ECO:" $(ECO_LOGS)/8_connect.log

# ------------------------------------------------------------------------------
# 3 Touched nets routed, every other net held
# ------------------------------------------------------------------------------

eco-bypass-route: $(ECO_BUILD)/8_routed.def

# Held nets with wire where the router leaves violations are routed again
# with the listed nets, in a second attempt
ECO_ROUTE = env $(ECO_ENV) ECO_DEF_IN=$(ECO_BUILD)/8_connect.def ECO_NETS=$(ECO_NETS) \
            ECO_REGIONS=$(ECO_REGIONS) ECO_DEF_OUT=$(ECO_BUILD)/8_routed.def \
            $(PNR) -log $(ECO_LOGS)/8_routed.log flow/eco/route_nets.tcl > /dev/null

$(ECO_BUILD)/8_routed.def: $(call stamp,eco_route,$(ECO_BUILD)/8_connect.odb flow/eco/route_nets.tcl $(TOP_SCRIPTS))
	rm -f $(ECO_REGIONS)
	$(ECO_ROUTE) \
	    || { test -s $(ECO_BUILD)/8_routed_regions.txt \
	         && mv $(ECO_BUILD)/8_routed_regions.txt $(ECO_REGIONS) \
	         && echo "ECO route: second attempt with the held nets in $$(wc -l < $(ECO_REGIONS)) regions" \
	         && $(ECO_ROUTE); } \
	    || { grep "ECO route" $(ECO_LOGS)/8_routed.log | tail -5; rm -f $@; exit 1; }
	@grep -h "^ECO route:" $(ECO_LOGS)/8_routed.log | tail -3

# ------------------------------------------------------------------------------
# 4 Extraction, timing and netlist
# ------------------------------------------------------------------------------

eco-bypass-finish: $(ECO_BUILD)/8_route.odb

$(ECO_BUILD)/8_route.odb: $(call stamp,eco_finish,$(ECO_BUILD)/8_routed.def $(TOP_SDC) $(TOP_SCRIPTS) \
    flow/eco/finish.tcl flow/common/extract.tcl)
	env $(ECO_ENV) ECO_DEF_IN=$(ECO_BUILD)/8_routed.def STAGE_OUT=$(ECO_BUILD)/8_route \
	    STAGE_REPORTS=$(ECO_REPORTS) $(PNR) -log $(ECO_LOGS)/8_route.log flow/eco/finish.tcl > /dev/null
	cp $(ECO_BUILD)/8_routed.def $(ECO_BUILD)/8_route.def
	@grep -h "^ECO:" $(ECO_LOGS)/8_route.log

# ------------------------------------------------------------------------------
# 5 GDS, views and the wiring held
# ------------------------------------------------------------------------------

eco-bypass-gds: $(ECO_BUILD)/8_route.gds

$(ECO_BUILD)/8_route.gds: $(call stamp,eco_gds,$(ECO_BUILD)/8_route.odb $(TILE_GDS) flow/common/gds_merge.py)
	env LAYOUT_DEF=$(ECO_BUILD)/8_route.def LAYOUT_GDS=$@ EXTRA_LEFS="$(MACRO_LEFS) $(TILE_LEF)" \
	    EXTRA_GDS=$(TILE_GDS) GDS_ALLOW_EMPTY="fakeram*" \
	    klayout -zz -r flow/common/gds_merge.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -5 $(ECO_LOGS)/gds.log; exit 1; }

eco-bypass-views: $(ECO_BUILD)/views/dei_top_ss.lib $(ECO_BUILD)/views/dei_top_tt.lib $(ECO_BUILD)/views/dei_top_ff.lib

$(ECO_BUILD)/views/dei_top_%.lib: $(call stamp,eco_views,$(ECO_BUILD)/8_route.odb $(TOP_SDC) flow/top/views.tcl)
	env $(TOP_ENV) STAGE_IN=$(ECO_BUILD)/8_route VIEWS_DIR=$(ECO_BUILD)/views \
	    VIEW_CORNER=$* VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" \
	    $(PNR) -log $(ECO_LOGS)/views_$*.log flow/top/views.tcl > /dev/null

# Only the touched nets' wiring may differ from the start, and M8 and M9 not at all
eco-bypass-wiring: $(ECO_BUILD)/8_route.odb
	python3 flow/eco/compare_wiring.py $(ECO_START).def $(ECO_BUILD)/8_route.def \
	    --allow $(ECO_BUILD)/8_routed_listed.txt --frozen M8 M9 V7 V8 | tee $(ECO_REPORTS)/wiring.rpt
