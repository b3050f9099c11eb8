# ==============================================================================
# equiv.mk
# Equivalence of the last netlists with the RTL
# ==============================================================================

EQUIV_BUILD  := $(BUILD)/equiv
EQUIV_PROVE  := tools/equiv/prove.sh
EQUIV_BREAK  := python3 tools/equiv/break_gate.py
EQUIV_BUDGET ?= 600

# This file is read before the levels' own make files, so their variables
# appear in recipes alone and prerequisites name the files outright
EQUIV_TILE_SYNTH := $(BUILD)/tile/1_synth/dei_tile.v
EQUIV_TILE_ROUTE := $(BUILD)/tile/views/dei_tile.v
EQUIV_TOP_SYNTH  := $(BUILD)/top/1_synth/dei_top.v
EQUIV_TOP_ROUTE  := $(BUILD)/top/8_recover.v

EQUIV_ENV = THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_REMOVE_PORTS=scan_out

EQUIV_TILE_ENV = $(EQUIV_ENV) DESIGN_TOP=dei_tile RTL_FILES="$(TILE_RTL)" EQUIV_LIBS="$(LIBS_SS)" \
                 EQUIV_JOB=tools/equiv/dei_tile.yaml EQUIV_STAGES=$(BUILD)/tile/1_synth/stages

EQUIV_TOP_ENV  = $(EQUIV_ENV) DESIGN_TOP=dei_top RTL_FILES="$(TOP_RTL)" \
                 EQUIV_LIBS="$(LIBS_SS) $(TOP_MACRO_LIBS)" \
                 EQUIV_JOB=tools/equiv/dei_top.yaml EQUIV_STAGES=$(BUILD)/top/1_synth/stages

# One gate in the input cone of a named register is given another function:
# in the tile an AND of the requantizer's scale product, in the top an AND of
# the AXI4-Lite read multiplexer. In the top, a gate on the feature map's
# motion channel and one on the output clamp each ended with no answer at the
# budget (exit 2), which fails the proof but does not name the gate.
EQUIV_TILE_FAULT := --register 'g_column[0].u_requant.low_low[5]' --from-cell AND2x --to-cell OR2x
EQUIV_TOP_FAULT  := --register 'u_control.axil_rdata[3]' --from-cell AND4x --to-cell OR4x
EQUIV_BYPASS_FAULT := --register 'u_control.axil_rdata[1]' --from-cell AND2x --to-cell OR2x
EQUIV_BYPASS_BASE_FAULT := --register 'u_control.axil_rdata[3]' --from-cell AND4x --to-cell OR4x

# The bypass change: the ECO's routed netlist against the patched RTL, guided
# by the stages of the patched RTL's own synthesis. The spare flops that hold
# the new registers take those registers' synthesized names in the proof's
# copy, since without them no register was paired (inconclusive, exit 2).
EQUIV_BYPASS_ENV = $(EQUIV_ENV) DESIGN_TOP=dei_top RTL_FILES="$(BYPASS_RTL)" \
                   EQUIV_LIBS="$(LIBS_SS) $(TOP_MACRO_LIBS)" \
                   EQUIV_JOB=tools/equiv/dei_top.yaml EQUIV_STAGES=$(BUILD)/eco_bypass/1_synth/stages \
                   EQUIV_RENAME=$(BUILD)/eco_bypass/registers.txt

.PHONY: equiv-tile equiv-tile-synth equiv-tile-route equiv-top equiv-top-synth equiv-top-route equiv-bypass
.PHONY: equiv-bypass-fault
.PHONY: equiv-faults equiv-tile-fault equiv-top-fault

equiv-tile: equiv-tile-synth equiv-tile-route
equiv-top: equiv-top-synth equiv-top-route

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

equiv-tile-synth: $(EQUIV_TILE_SYNTH)
	@env $(EQUIV_TILE_ENV) $(EQUIV_PROVE) "dei_tile synthesized" $(EQUIV_BUILD)/tile_synth $<

# The routed netlist is written with the slow corner's view
equiv-tile-route: $(BUILD)/tile/views/dei_tile_ss.lib
	@env $(EQUIV_TILE_ENV) $(EQUIV_PROVE) "dei_tile routed" $(EQUIV_BUILD)/tile_route $(EQUIV_TILE_ROUTE)

# ------------------------------------------------------------------------------
# Top, with the tiles and memories compared at their pins
# ------------------------------------------------------------------------------

equiv-top-synth: $(EQUIV_TOP_SYNTH)
	@env $(EQUIV_TOP_ENV) $(EQUIV_PROVE) "dei_top synthesized" $(EQUIV_BUILD)/top_synth $<

equiv-top-route: $(BUILD)/top/8_recover.odb
	@env $(EQUIV_TOP_ENV) $(EQUIV_PROVE) "dei_top routed" $(EQUIV_BUILD)/top_route $(EQUIV_TOP_ROUTE)

# ------------------------------------------------------------------------------
# Top with the bypass change, made from spares on the routed top
# ------------------------------------------------------------------------------

equiv-bypass: $(BUILD)/eco_bypass/8_route.odb $(BUILD)/eco_bypass/1_synth/dei_top.v
	@env $(EQUIV_BYPASS_ENV) $(EQUIV_PROVE) "dei_top with the bypass change" $(EQUIV_BUILD)/bypass \
	    $(BUILD)/eco_bypass/8_route.v

# Two faults in the changed top. The first is on a spare gate of the change
# (CTRL bit 1 of the read data): the proof ends it with no answer (exit 2),
# which fails the proof but names no gate, so it is expected refused, with
# either exit. The second, in the base's read multiplexer as for the top,
# must be found different.
equiv-bypass-fault: $(BUILD)/eco_bypass/8_route.odb $(BUILD)/eco_bypass/1_synth/dei_top.v
	@mkdir -p $(EQUIV_BUILD)
	@status=0; \
	$(EQUIV_BREAK) $(BUILD)/eco_bypass/8_route.v $(EQUIV_BUILD)/dei_top_bypass_fault.v $(EQUIV_BYPASS_FAULT) \
	 && env $(EQUIV_BYPASS_ENV) EQUIV_EXPECT=refused $(EQUIV_PROVE) \
	    "dei_top with the bypass change and one gate of the change changed" \
	    $(EQUIV_BUILD)/bypass_fault $(EQUIV_BUILD)/dei_top_bypass_fault.v || status=1; \
	$(EQUIV_BREAK) $(BUILD)/eco_bypass/8_route.v $(EQUIV_BUILD)/dei_top_bypass_base_fault.v $(EQUIV_BYPASS_BASE_FAULT) \
	 && env $(EQUIV_BYPASS_ENV) EQUIV_EXPECT=different $(EQUIV_PROVE) \
	    "dei_top with the bypass change and one gate of the base changed" \
	    $(EQUIV_BUILD)/bypass_base_fault $(EQUIV_BUILD)/dei_top_bypass_base_fault.v || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Faults that each proof must find
# ------------------------------------------------------------------------------

equiv-faults: equiv-tile-fault equiv-top-fault

equiv-tile-fault: $(BUILD)/tile/views/dei_tile_ss.lib
	@mkdir -p $(EQUIV_BUILD)
	@$(EQUIV_BREAK) $(EQUIV_TILE_ROUTE) $(EQUIV_BUILD)/dei_tile_fault.v $(EQUIV_TILE_FAULT)
	@env $(EQUIV_TILE_ENV) EQUIV_EXPECT=different $(EQUIV_PROVE) "dei_tile routed with one gate changed" \
	    $(EQUIV_BUILD)/tile_fault $(EQUIV_BUILD)/dei_tile_fault.v

equiv-top-fault: $(BUILD)/top/8_recover.odb
	@mkdir -p $(EQUIV_BUILD)
	@$(EQUIV_BREAK) $(EQUIV_TOP_ROUTE) $(EQUIV_BUILD)/dei_top_fault.v $(EQUIV_TOP_FAULT)
	@env $(EQUIV_TOP_ENV) EQUIV_EXPECT=different $(EQUIV_PROVE) "dei_top routed with one gate changed" \
	    $(EQUIV_BUILD)/top_fault $(EQUIV_BUILD)/dei_top_fault.v
