# ==============================================================================
# handoff.mk
# Views of both levels for chip integration, and their checks
# ==============================================================================

HANDOFF_OUT     := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_check
HANDOFF_LEVELS  := dei_tile dei_top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff

# Seconds for each timer session
HANDOFF_TIME_LIMIT ?= 1200

# ------------------------------------------------------------------------------
# Inputs: the layouts' outputs
# ------------------------------------------------------------------------------

# The stage whose database the views were written from, and whose GDS goes
# with them. The top's views and GDS are taken after its timing ECO.
HANDOFF_STAGE_dei_tile ?= 7_recover
HANDOFF_STAGE_dei_top  ?= 8_recover

HANDOFF_DB_dei_tile    ?= $(BUILD)/tile/$(HANDOFF_STAGE_dei_tile).odb
HANDOFF_GDS_dei_tile   ?= $(BUILD)/tile/$(HANDOFF_STAGE_dei_tile).gds
HANDOFF_VIEWS_dei_tile ?= $(BUILD)/tile/views
HANDOFF_DB_dei_top     ?= $(BUILD)/top/$(HANDOFF_STAGE_dei_top).odb
HANDOFF_GDS_dei_top    ?= $(BUILD)/top/$(HANDOFF_STAGE_dei_top).gds
HANDOFF_VIEWS_dei_top  ?= $(BUILD)/top/views

HANDOFF_SRAM_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram_256x128.lib

# Liberty of each level and corner; the top reads the tile's view of the corner
HANDOFF_CELL_LIBS_ss = $(LIBS_SS)
HANDOFF_CELL_LIBS_tt = $(LIBS_TT)
HANDOFF_CELL_LIBS_ff = $(LIBS_FF)
handoff_libs = $(HANDOFF_CELL_LIBS_$(2)) \
               $(if $(filter dei_top,$(1)),$(HANDOFF_SRAM_LIBS) $(HANDOFF_VIEWS_dei_tile)/dei_tile_$(2).lib)

# $(call handoff_session,OUT,SCRIPT,VARIABLES) runs one timer session and
# leaves OUT.log and OUT.status, and OUT.json once it ends, for a script to
# judge. The test ports' switch of the layout flow is unset, so that the
# constraints hold them as sign-off does.
handoff_session = env -u SDC_TEST_FREE $(3) HANDOFF_OUT=$(1) \
                  timeout $(HANDOFF_TIME_LIMIT) $(PNR) $(2) > $(1).log 2>&1; echo $$? > $(1).status

PLAIN_SDC      := python3 flow/handoff/plain_sdc.py
PORT_TIMING    := python3 flow/handoff/port_timing.py
MANIFEST       := python3 flow/handoff/manifest.py
HANDOFF_FAULTS := python3 flow/handoff/faults.py
LEF_GDS         = $(or $(PYTHON_EXE),python3) flow/handoff/lef_gds.py
HANDOFF_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ------------------------------------------------------------------------------
# Copies of the views
# ------------------------------------------------------------------------------

# The abstract, netlist and parasitics are written with the SS view, in its
# session, so they are taken once that view is up to date
define handoff_copies
$(HANDOFF_OUT)/$(1).gds: $(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1).lef $(HANDOFF_OUT)/$(1).v $(HANDOFF_OUT)/$(1).spef: $(HANDOFF_OUT)/$(1).%: $(HANDOFF_VIEWS_$(1))/$(1)_ss.lib
	@mkdir -p $$(@D)
	cp $(HANDOFF_VIEWS_$(1))/$(1).$$* $$@

$(HANDOFF_OUT)/$(1)_%.lib: $(HANDOFF_VIEWS_$(1))/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# ------------------------------------------------------------------------------
# Stand-alone constraints: one file a level, mode and corner
# ------------------------------------------------------------------------------

HANDOFF_SDC_WORK := $(HANDOFF_WORK)/sdc
HANDOFF_SDC_SCRIPTS := flow/handoff/standalone_sdc.tcl flow/handoff/retime_sdc.tcl flow/handoff/port_slack.tcl \
                       flow/handoff/plain_sdc.py

# Libraries, layout and parasitics of a session on LEVEL at CORNER
handoff_layout = HANDOFF_LIBS="$(call handoff_libs,$(1),$(2))" HANDOFF_DB=$(HANDOFF_DB_$(1)) \
                 HANDOFF_SPEF=$(HANDOFF_VIEWS_$(1))/$(1).spef

# $(call handoff_retime,FLOW,SDC,OUT,LEVEL,CORNER) times the routed level on
# the stand-alone SDC and compares its port slacks with those of the session
# FLOW on the flow's constraints
handoff_retime = $(call handoff_session,$(3),flow/handoff/retime_sdc.tcl,$(call handoff_layout,$(4),$(5)) HANDOFF_STANDALONE_SDC=$(2)) \
                 && $(PLAIN_SDC) compare $(1) $(3) --sdc $(2)

# The budgets are read from the layout at the corner, so a file is written
# only once the layout timed on it gives the flow's port slacks
define handoff_sdc
$(HANDOFF_OUT)/$(1).$(2).$(3).sdc: private THREADS = 4
$(HANDOFF_OUT)/$(1).$(2).$(3).sdc: $(HANDOFF_DB_$(1)) $(HANDOFF_VIEWS_$(1))/$(1)_ss.lib constraints/$(1).$(2).sdc \
    $(filter $(HANDOFF_VIEWS_dei_tile)/%,$(call handoff_libs,$(1),$(3))) $(HANDOFF_SDC_SCRIPTS)
	@mkdir -p $(HANDOFF_SDC_WORK) $$(@D)
	@$$(call handoff_session,$(HANDOFF_SDC_WORK)/$(1).$(2).$(3),flow/handoff/standalone_sdc.tcl,$$(call handoff_layout,$(1),$(3)) HANDOFF_SDC=constraints/$(1).$(2).sdc)
	@$(PLAIN_SDC) write $(HANDOFF_SDC_WORK)/$(1).$(2).$(3) --raw $(HANDOFF_SDC_WORK)/$(1).$(2).$(3).raw.sdc \
	    --out $(HANDOFF_SDC_WORK)/$(1).$(2).$(3).sdc --level $(1) --mode $(2) --corner $(3) \
	    --sdc constraints/$(1).$(2).sdc --db $(HANDOFF_DB_$(1)) --spef $(HANDOFF_VIEWS_$(1))/$(1).spef
	@$$(call handoff_retime,$(HANDOFF_SDC_WORK)/$(1).$(2).$(3),$(HANDOFF_SDC_WORK)/$(1).$(2).$(3).sdc,$(HANDOFF_SDC_WORK)/$(1).$(2).$(3).plain,$(1),$(3))
	cp $(HANDOFF_SDC_WORK)/$(1).$(2).$(3).sdc $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# ------------------------------------------------------------------------------
# Hand-off folder and manifest
# ------------------------------------------------------------------------------

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS), \
                   $(addprefix $(HANDOFF_OUT)/$(level),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef) \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                     $(HANDOFF_OUT)/$(level).$(mode).$(corner).sdc)))

.PHONY: handoff handoff-check handoff-check-ports handoff-check-pins handoff-check-faults
.PHONY: handoff-bypass handoff-check-bypass

handoff: $(HANDOFF_OUT)/manifest.txt $(if $(HANDOFF_REVISION),,handoff-bypass)

$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_FILES) flow/handoff/manifest.py
	@$(MANIFEST) --out $@ $(HANDOFF_FILES)

# ------------------------------------------------------------------------------
# Checks of the views
# ------------------------------------------------------------------------------

# The checks read build/handoff/ as it stands and never remake a view, so
# that they cannot start a layout stage. A file that is missing fails them.
# Every check is judged even when an earlier one fails.
handoff-check:
	@status=0; \
	$(HANDOFF_MAKE) handoff-check-ports || status=1; \
	$(HANDOFF_MAKE) handoff-check-pins || status=1; \
	$(if $(HANDOFF_REVISION),,$(HANDOFF_MAKE) handoff-check-bypass || status=1;) \
	exit $$status

# ------------------------------------------------------------------------------
# The top with CTRL.BYPASS: a folder of its own, with the tile's views beside
# ------------------------------------------------------------------------------

HANDOFF_BYPASS = HANDOFF_REVISION=bypass HANDOFF_OUT=$(BUILD)/handoff/bypass HANDOFF_WORK=$(BUILD)/handoff_check/bypass \
                 HANDOFF_STAGE_dei_top=8_route HANDOFF_DB_dei_top=$(BUILD)/eco_bypass/8_route.odb \
                 HANDOFF_GDS_dei_top=$(BUILD)/eco_bypass/8_route.gds HANDOFF_VIEWS_dei_top=$(BUILD)/eco_bypass/views

handoff-bypass: eco-bypass-gds eco-bypass-views
	@$(HANDOFF_MAKE) $(HANDOFF_BYPASS) $(BUILD)/handoff/bypass/manifest.txt

handoff-check-bypass:
	@$(HANDOFF_MAKE) $(HANDOFF_BYPASS) handoff-check

# Port timing of the top's SS view in a wrapper against the flat design. Ten
# ps stays under the constraints' 25 ps of setup uncertainty and well above
# the table interpolation that separates a current view from the flat timing,
# while a view of another layout or a wrong arc differs by tens of ps.
HANDOFF_PORT_TOLERANCE := 10
HANDOFF_SAMPLE_PORTS   := vin_tdata[0] vin_tdata[119] vin_tvalid vin_tlast vin_tuser[0] vin_tready \
                          vout_tdata[0] vout_tdata[79] vout_tvalid vout_tlast vout_tuser[12] vout_tready \
                          axil_awaddr[0] axil_wdata[31] axil_wstrb[3] axil_arvalid axil_rready \
                          axil_rdata[0] axil_rdata[31] axil_bvalid axil_awready irq \
                          scan_in[0] scan_in[15] scan_in[16] scan_in[18] \
                          scan_out[0] scan_out[15] scan_out[17] scan_out[18]

# The views were written with both test ports free of their case
HANDOFF_FREE_PORTS := scan_en scan_mode

HANDOFF_CHECK_LEF  ?= $(HANDOFF_OUT)/dei_top.lef
HANDOFF_CHECK_LIB  ?= $(HANDOFF_OUT)/dei_top_ss.lib
HANDOFF_CHECK_SDC  ?= $(HANDOFF_OUT)/dei_top.func.ss.sdc
HANDOFF_PORTS_OUT  ?= $(HANDOFF_WORK)/ports

HANDOFF_FLAT_ENV = MEASURE_CORNER=ss MEASURE_LIBS="$(LIBS_SS)" MEASURE_MACRO_LIBS="$(HANDOFF_SRAM_LIBS)" \
                   MEASURE_TOP_NETLIST=$(HANDOFF_OUT)/dei_top.v MEASURE_TOP_SPEF=$(HANDOFF_OUT)/dei_top.spef \
                   MEASURE_TILE_NETLIST=$(HANDOFF_OUT)/dei_tile.v MEASURE_TILE_SPEF=$(HANDOFF_OUT)/dei_tile.spef \
                   MEASURE_TILE_MASTER=dei_tile MEASURE_TILE_COUNT=8 \
                   MEASURE_SDC=$(HANDOFF_PORTS_OUT)/flat.sdc MEASURE_OUT=$(HANDOFF_PORTS_OUT)/flat \
                   HANDOFF_SAMPLE=$(HANDOFF_PORTS_OUT)/sample.tcl
HANDOFF_MODEL_ENV = TECH_LEF=$(TECH_LEF) HANDOFF_CELL=dei_top HANDOFF_LEF=$(HANDOFF_CHECK_LEF) \
                    HANDOFF_LIB=$(HANDOFF_CHECK_LIB) HANDOFF_WRAPPER=$(HANDOFF_PORTS_OUT)/wrapper.v \
                    HANDOFF_MODEL_SDC=$(HANDOFF_PORTS_OUT)/model.sdc HANDOFF_SAMPLE=$(HANDOFF_PORTS_OUT)/sample.tcl

handoff-check-ports: private THREADS = 4
handoff-check-ports:
	@rm -rf $(HANDOFF_PORTS_OUT) && mkdir -p $(HANDOFF_PORTS_OUT)
	@$(PORT_TIMING) prepare --cell dei_top --lef $(HANDOFF_CHECK_LEF) --lib $(HANDOFF_CHECK_LIB) \
	    --sdc $(HANDOFF_CHECK_SDC) --ports $(HANDOFF_SAMPLE_PORTS) --free $(HANDOFF_FREE_PORTS) \
	    --out $(HANDOFF_PORTS_OUT)
	@$(call handoff_session,$(HANDOFF_PORTS_OUT)/model,flow/handoff/model_ports.tcl,$(HANDOFF_MODEL_ENV))
	@$(call handoff_session,$(HANDOFF_PORTS_OUT)/flat,flow/handoff/flat_ports.tcl,$(HANDOFF_FLAT_ENV))
	@$(PORT_TIMING) compare $(HANDOFF_PORTS_OUT)/flat $(HANDOFF_PORTS_OUT)/model --ports $(HANDOFF_SAMPLE_PORTS) \
	    --tolerance $(HANDOFF_PORT_TOLERANCE) --report $(HANDOFF_PORTS_OUT)/report.txt

# LEF pins against the GDS pin shapes, both levels judged
HANDOFF_PINS_LEF_dei_tile ?= $(HANDOFF_OUT)/dei_tile.lef
HANDOFF_PINS_LEF_dei_top  ?= $(HANDOFF_OUT)/dei_top.lef
HANDOFF_PINS_GDS_dei_tile ?= $(HANDOFF_OUT)/dei_tile.gds
HANDOFF_PINS_GDS_dei_top  ?= $(HANDOFF_OUT)/dei_top.gds

handoff-check-pins:
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(LEF_GDS) --macro $(level) --tech $(KLAYOUT_TECH) \
	    --lef $(HANDOFF_PINS_LEF_$(level)) --gds $(HANDOFF_PINS_GDS_$(level)) || status=1; ) \
	exit $$status

# ------------------------------------------------------------------------------
# Faults that each check must find
# ------------------------------------------------------------------------------

HANDOFF_FAULT_WORK := $(HANDOFF_WORK)/faults

handoff-check-faults: private THREADS = 4
handoff-check-faults:
	@rm -rf $(HANDOFF_FAULT_WORK) && mkdir -p $(HANDOFF_FAULT_WORK)
	@$(HANDOFF_FAULTS) move-pin $(HANDOFF_OUT)/dei_top.lef $(HANDOFF_FAULT_WORK)/moved_pin.lef \
	    --pin 'vin_tdata[0]' --dx 0.5
	@$(HANDOFF_FAULTS) shift-arc $(HANDOFF_OUT)/dei_top_ss.lib $(HANDOFF_FAULT_WORK)/shifted_arc.lib \
	    --pin 'vin_tdata[0]' --timing-type setup_rising --delta 50
	@$(HANDOFF_FAULTS) shift-budget $(HANDOFF_OUT)/dei_tile.func.ss.sdc $(HANDOFF_FAULT_WORK)/shifted_budget.sdc \
	    --port 'act_data[*]' --side=-max --delta 50
	@$(CHECK_FAIL) "pin moved" "^LEF PINS FAIL: dei_top.*vin_tdata\[0\]" $(HANDOFF_FAULT_WORK)/pins_moved.log \
	    $(HANDOFF_MAKE) handoff-check-pins HANDOFF_PINS_LEF_dei_top=$(HANDOFF_FAULT_WORK)/moved_pin.lef \
	 && $(CHECK_FAIL) "GDS missing" "^LEF PINS FAIL: cannot run.*missing input" $(HANDOFF_FAULT_WORK)/pins_missing.log \
	    $(HANDOFF_MAKE) handoff-check-pins HANDOFF_PINS_GDS_dei_tile=$(HANDOFF_FAULT_WORK)/missing.gds \
	 && $(CHECK_FAIL) "arc shifted" "^PORT TIMING FAIL:.*vin_tdata\[0\] setup" $(HANDOFF_FAULT_WORK)/ports_shifted.log \
	    $(HANDOFF_MAKE) handoff-check-ports HANDOFF_CHECK_LIB=$(HANDOFF_FAULT_WORK)/shifted_arc.lib \
	    HANDOFF_PORTS_OUT=$(HANDOFF_FAULT_WORK)/ports_shifted \
	 && $(CHECK_FAIL) "Liberty missing" "^PORT TIMING FAIL: cannot run" $(HANDOFF_FAULT_WORK)/ports_missing.log \
	    $(HANDOFF_MAKE) handoff-check-ports HANDOFF_CHECK_LIB=$(HANDOFF_FAULT_WORK)/missing.lib \
	    HANDOFF_PORTS_OUT=$(HANDOFF_FAULT_WORK)/ports_missing \
	 && $(CHECK_FAIL) "budget shifted" "^STANDALONE SDC FAIL:.*act_data" $(HANDOFF_FAULT_WORK)/sdc_shifted.log \
	    sh -c '$(call handoff_retime,$(HANDOFF_SDC_WORK)/dei_tile.func.ss,$(HANDOFF_FAULT_WORK)/shifted_budget.sdc,$(HANDOFF_FAULT_WORK)/sdc_shifted,dei_tile,ss)' \
	 && $(CHECK_FAIL) "SDC missing" "^STANDALONE SDC FAIL: cannot run" $(HANDOFF_FAULT_WORK)/sdc_missing.log \
	    sh -c '$(call handoff_retime,$(HANDOFF_SDC_WORK)/dei_tile.func.ss,$(HANDOFF_FAULT_WORK)/missing.sdc,$(HANDOFF_FAULT_WORK)/sdc_missing,dei_tile,ss)' \
	 && $(CHECK_FAIL) "parasitics of another layout" "^STANDALONE SDC FAIL: cannot run.*drivers without parasitics" \
	    $(HANDOFF_FAULT_WORK)/sdc_other_spef.log \
	    sh -c '$(call handoff_session,$(HANDOFF_FAULT_WORK)/sdc_other_spef,flow/handoff/retime_sdc.tcl,$(call handoff_layout,dei_tile,ss) HANDOFF_SPEF=$(HANDOFF_OUT)/dei_top.spef HANDOFF_STANDALONE_SDC=$(HANDOFF_OUT)/dei_tile.func.ss.sdc) && $(PLAIN_SDC) compare $(HANDOFF_SDC_WORK)/dei_tile.func.ss $(HANDOFF_FAULT_WORK)/sdc_other_spef --sdc $(HANDOFF_OUT)/dei_tile.func.ss.sdc' \
	 && echo "HANDOFF FAULTS PASS: the moved pin, the shifted arc, the shifted budget, the foreign parasitics and the missing files all failed" \
	 || { echo "HANDOFF FAULTS FAIL: a fault got through"; exit 1; }
