# ==============================================================================
# measure.mk
# Clock insertion, flat timing, power and slack of both levels
# ==============================================================================

MEASURE_BUILD := $(BUILD)/measure

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The flat design: the top's routed netlist and parasitics, and the tile's
# netlist and parasitics read once for each tile instance
MEASURE_TOP_NETLIST  ?= $(BUILD)/top/8_recover.v
MEASURE_TOP_SPEF     ?= $(BUILD)/top/8_recover.spef
MEASURE_TILE_NETLIST ?= $(BUILD)/tile/views/dei_tile.v
MEASURE_TILE_SPEF    ?= $(BUILD)/tile/views/dei_tile.spef
MEASURE_MACRO_LIBS   := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram_256x128.lib
MEASURE_DESIGN       := designs/dei_top.json

# Seconds for each session, simulation and build
MEASURE_TIME_LIMIT   ?= 1200

MEASURE_ENV = MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF) \
              MEASURE_TILE_NETLIST=$(MEASURE_TILE_NETLIST) MEASURE_TILE_SPEF=$(MEASURE_TILE_SPEF) \
              MEASURE_MACRO_LIBS="$(MEASURE_MACRO_LIBS)" MEASURE_TILE_MASTER=dei_tile MEASURE_TILE_COUNT=8 \
              MEASURE_ROOT_GATE=u_clock_reset.u_root_gate.u_icg

# Standard cells of each corner
MEASURE_LIBS_ss = $(LIBS_SS)
MEASURE_LIBS_ff = $(LIBS_FF)
MEASURE_LIBS_tt = $(LIBS_TT)

# $(call measure_session,OUT,SCRIPT,CORNER,MODE,VARIABLES) runs one session at
# CORNER (ss, ff or tt) with the constraints of MODE. It leaves OUT.log and
# OUT.status, and OUT.json once it ends, for the report to judge.
measure_session = env $(MEASURE_ENV) MEASURE_OUT=$(1) MEASURE_CORNER=$(3) MEASURE_LIBS="$(MEASURE_LIBS_$(3))" \
                  MEASURE_MODE=$(4) MEASURE_SDC=constraints/dei_top.$(4).sdc $(5) \
                  timeout $(MEASURE_TIME_LIMIT) $(MEASURE_TOOL) $(2) > $(1).log 2>&1; echo $$? > $(1).status

# Sessions run in the router, and flat timing in OpenSTA, the timer of the
# sign-off command, two sessions at a time. The router's timer counts an output's setup budget from
# its reference register's early clock arrival, where sign-off counts it
# from the late one, 60 ps apart at vin_tready.
MEASURE_TOOL = $(PNR)
STA          = sta -threads $(THREADS) -no_splash -exit

# Checks and faults call make again on the make file that was given
MEASURE_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
MEASURE_REPORT := python3 flow/measure/report.py
ACTIVITY       := python3 flow/measure/activity.py
SCALE_SPEF     := python3 flow/measure/scale_spef.py

.PHONY: measure measure-faults measure-insertion measure-timing measure-power measure-power-split slack-histogram
.PHONY: measure-insertion-faults measure-timing-faults measure-power-faults measure-power-split-faults
.PHONY: slack-histogram-faults

# Every check is judged even when an earlier one fails
measure:
	@status=0; \
	$(MEASURE_MAKE) measure-insertion || status=1; \
	$(MEASURE_MAKE) measure-timing || status=1; \
	$(MEASURE_MAKE) measure-power || status=1; \
	$(MEASURE_MAKE) measure-power-split || status=1; \
	exit $$status

measure-faults: measure-insertion-faults measure-timing-faults measure-power-faults measure-power-split-faults \
                slack-histogram-faults

# ------------------------------------------------------------------------------
# Clock insertion across the hierarchy
# ------------------------------------------------------------------------------

# Limits in ps, from the specification, section Clocks
INSERTION_CLK_LIMIT   := 650
INSERTION_ACLK_LIMIT  := 765
INSERTION_GATED_LIMIT := 400

MEASURE_INSERTION_OUT ?= $(MEASURE_BUILD)/insertion

# One corner a session, since a clock's latency mixes the corners when both
# are loaded
measure-insertion:
	@rm -rf $(MEASURE_INSERTION_OUT) && mkdir -p $(MEASURE_INSERTION_OUT)
	@$(call measure_session,$(MEASURE_INSERTION_OUT)/ss,flow/measure/insertion.tcl,ss,func)
	@$(call measure_session,$(MEASURE_INSERTION_OUT)/ff,flow/measure/insertion.tcl,ff,func)
	@$(MEASURE_REPORT) insertion $(MEASURE_INSERTION_OUT) --corners ss ff --clk-limit $(INSERTION_CLK_LIMIT) \
	    --aclk-limit $(INSERTION_ACLK_LIMIT) --gated-limit $(INSERTION_GATED_LIMIT)

# ------------------------------------------------------------------------------
# Flat timing across the hierarchy
# ------------------------------------------------------------------------------

MEASURE_TIMING_OUT ?= $(MEASURE_BUILD)/timing
TIMING_PATHS       := 10

measure-timing: MEASURE_TOOL = $(STA)
measure-timing:
	@rm -rf $(MEASURE_TIMING_OUT) && mkdir -p $(MEASURE_TIMING_OUT)
	@($(call measure_session,$(MEASURE_TIMING_OUT)/func_ss,flow/measure/flat_timing.tcl,ss,func,MEASURE_PATHS=$(TIMING_PATHS))) & \
	 ($(call measure_session,$(MEASURE_TIMING_OUT)/func_ff,flow/measure/flat_timing.tcl,ff,func,MEASURE_PATHS=$(TIMING_PATHS))) & \
	 wait
	@($(call measure_session,$(MEASURE_TIMING_OUT)/shift_ss,flow/measure/flat_timing.tcl,ss,shift,MEASURE_PATHS=$(TIMING_PATHS))) & \
	 ($(call measure_session,$(MEASURE_TIMING_OUT)/shift_ff,flow/measure/flat_timing.tcl,ff,shift,MEASURE_PATHS=$(TIMING_PATHS))) & \
	 wait
	@$(MEASURE_REPORT) timing $(MEASURE_TIMING_OUT) --modes func shift --corners ss ff --paths $(TIMING_PATHS)

# ------------------------------------------------------------------------------
# Idle against full-load standard-cell power
# ------------------------------------------------------------------------------

# Limit in % of full load, from the specification, section Clocks. Power
# is taken at the typical corner, as the sign-off power check takes it.
IDLE_POWER_LIMIT := 15

MEASURE_POWER_OUT ?= $(MEASURE_BUILD)/power

# Each run's window, as the FIGURE lines that the bench prints
MEASURE_WINDOW_idle     := idle_from_ns idle_to_ns
MEASURE_WINDOW_workload := load_from_ns load_to_ns

# The bench runs on copies of both routed netlists in which every standard cell
# is its function from the typical Liberty, with the project's SRAM models.
# The counted run then counts nets alone, not the ports of a model for each
# cell, which took the sustained test from 14 to about 2 minutes.
MEASURE_SIM_NETLISTS = $(MEASURE_POWER_OUT)/netlists
MEASURE_SRAM_MODELS  = $(sort $(wildcard sim/macros/*.sv))
MEASURE_BENCH_FILES  = $(MEASURE_SRAM_MODELS) $(addprefix $(MEASURE_SIM_NETLISTS)/,$(notdir $(MEASURE_TOP_NETLIST))) \
                       $(addprefix $(MEASURE_SIM_NETLISTS)/,$(notdir $(MEASURE_TILE_NETLIST))) \
                       $(shell $(ACTIVITY) files $(MEASURE_DESIGN)) flow/measure/activity_window.sv
MEASURE_BENCH_SCOPE := dei_tb.dut

# $(call measure_activity,RUN) runs the bench, counts its window's activity
# and writes it as SAIF of every cell pin of the flat netlist
measure_activity = { $(ACTIVITY) run --design $(MEASURE_DESIGN) --test $(1) \
                       --simulate "$(call activity_sim,dei_tb,$(MEASURE_POWER_OUT)/cache,$(MEASURE_BENCH_FILES))" \
                       --count "$(ACTIVITY_COUNT)" --scope $(MEASURE_BENCH_SCOPE) \
                       --from-figure $(word 1,$(MEASURE_WINDOW_$(1))) --to-figure $(word 2,$(MEASURE_WINDOW_$(1))) \
                       --time-limit $(MEASURE_TIME_LIMIT) --out $(MEASURE_POWER_OUT)/$(1) \
                     && $(ACTIVITY) annotate $(MEASURE_POWER_OUT)/$(1).saif --window $(MEASURE_POWER_OUT)/$(1).window.json \
                       --top-netlist $(MEASURE_TOP_NETLIST) --tile-netlist $(MEASURE_TILE_NETLIST) \
                       --scope $(MEASURE_BENCH_SCOPE) --out $(MEASURE_POWER_OUT)/$(1).pins.saif.gz \
                       --summary $(MEASURE_POWER_OUT)/$(1).activity.json; \
                   } > $(MEASURE_POWER_OUT)/$(1).activity.log 2>&1 && cat $(MEASURE_POWER_OUT)/$(1).activity.log \
                   || { echo "IDLE POWER FAIL: cannot measure, $$(tail -n 1 $(MEASURE_POWER_OUT)/$(1).activity.log)"; exit 1; }

measure_power_session = $(call measure_session,$(MEASURE_POWER_OUT)/$(1),flow/measure/power.tcl,tt,func, \
                          MEASURE_ACTIVITY=$(MEASURE_POWER_OUT)/$(1).pins.saif.gz \
                          MEASURE_ACTIVITY_SCOPE=$(subst .,/,$(MEASURE_BENCH_SCOPE)))

measure-power:
	@rm -rf $(MEASURE_POWER_OUT) && mkdir -p $(MEASURE_POWER_OUT)
	@$(ACTIVITY) inline --netlist $(MEASURE_TOP_NETLIST) $(MEASURE_TILE_NETLIST) --lib $(MEASURE_LIBS_tt) \
	    --macro $(basename $(notdir $(MEASURE_SRAM_MODELS))) --out-dir $(MEASURE_SIM_NETLISTS) \
	    > $(MEASURE_POWER_OUT)/inline.log 2>&1 \
	 || { echo "IDLE POWER FAIL: cannot measure, $$(tail -n 1 $(MEASURE_POWER_OUT)/inline.log)"; exit 1; }
	@$(call measure_activity,idle)
	@$(call measure_activity,workload)
	@rm -rf $(MEASURE_POWER_OUT)/cache
	@$(call measure_power_session,idle)
	@$(call measure_power_session,workload)
	@$(MEASURE_REPORT) power $(MEASURE_POWER_OUT) --limit $(IDLE_POWER_LIMIT)

# ------------------------------------------------------------------------------
# Standard-cell power by level, group and threshold flavour
# ------------------------------------------------------------------------------

# The sessions read the activity that measure-power left. Leakage at FF and
# SS takes the sustained run's activity as well, for the state of each pin.
MEASURE_SPLIT_OUT ?= $(MEASURE_BUILD)/power_split

# $(call measure_split_session,NAME,CORNER,RUN)
measure_split_session = $(call measure_session,$(MEASURE_SPLIT_OUT)/$(1),flow/measure/power_split.tcl,$(2),func, \
                          MEASURE_ACTIVITY=$(MEASURE_POWER_OUT)/$(3).pins.saif.gz \
                          MEASURE_ACTIVITY_SCOPE=$(subst .,/,$(MEASURE_BENCH_SCOPE)))

measure-power-split:
	@rm -rf $(MEASURE_SPLIT_OUT) && mkdir -p $(MEASURE_SPLIT_OUT)
	@$(call measure_split_session,workload,tt,workload)
	@$(call measure_split_session,idle,tt,idle)
	@$(call measure_split_session,ff,ff,workload)
	@$(call measure_split_session,ss,ss,workload)
	@$(MEASURE_REPORT) power-split $(MEASURE_SPLIT_OUT) --tiles 8

# ------------------------------------------------------------------------------
# Endpoint setup slack of each level at SS
# ------------------------------------------------------------------------------

# Each level on its own, read from its layout in OpenROAD, whose timer counts
# an output's budget as sign-off does: the routed tile, and the top with the
# tile's abstract and slow timing view, as the top's flow reads them
HISTOGRAM_TILE_DEF  ?= $(BUILD)/tile/7_recover.def
HISTOGRAM_TILE_SPEF ?= $(BUILD)/tile/7_recover.spef
HISTOGRAM_TOP_DEF   ?= $(BUILD)/top/8_recover.def
HISTOGRAM_TOP_SPEF  ?= $(BUILD)/top/8_recover.spef
HISTOGRAM_TILE_LEF  ?= $(BUILD)/tile/views/dei_tile.lef
HISTOGRAM_TILE_LIB  ?= $(BUILD)/tile/views/dei_tile_ss.lib
HISTOGRAM_OUT       ?= $(MEASURE_BUILD)/histogram

HISTOGRAM_LEFS_tile :=
HISTOGRAM_LIBS_tile  = $(LIBS_SS)
HISTOGRAM_LEFS_top   = $(MACRO_LEFS) $(HISTOGRAM_TILE_LEF)
HISTOGRAM_LIBS_top   = $(LIBS_SS) $(MEASURE_MACRO_LIBS) $(HISTOGRAM_TILE_LIB)

# $(call histogram_session,LEVEL,DEF,SPEF,SDC)
histogram_session = env HISTOGRAM_OUT=$(HISTOGRAM_OUT)/$(1) HISTOGRAM_LEVEL=$(1) HISTOGRAM_DEF=$(2) \
                      HISTOGRAM_SPEF=$(3) HISTOGRAM_SDC=$(4) HISTOGRAM_LEFS="$(HISTOGRAM_LEFS_$(1))" \
                      HISTOGRAM_LIBS="$(HISTOGRAM_LIBS_$(1))" \
                      timeout $(MEASURE_TIME_LIMIT) $(OPENROAD) flow/measure/slack_histogram.tcl \
                      > $(HISTOGRAM_OUT)/$(1).log 2>&1; echo $$? > $(HISTOGRAM_OUT)/$(1).status

slack-histogram:
	@rm -rf $(HISTOGRAM_OUT) && mkdir -p $(HISTOGRAM_OUT)
	@$(call histogram_session,tile,$(HISTOGRAM_TILE_DEF),$(HISTOGRAM_TILE_SPEF),constraints/dei_tile.func.sdc)
	@$(call histogram_session,top,$(HISTOGRAM_TOP_DEF),$(HISTOGRAM_TOP_SPEF),constraints/dei_top.func.sdc)
	@$(MEASURE_REPORT) histogram $(HISTOGRAM_OUT) --levels tile top --bin 10 --upper 100

# ------------------------------------------------------------------------------
# Faults that each check must find
# ------------------------------------------------------------------------------

MEASURE_FAULTS := $(MEASURE_BUILD)/faults

# Clock nets of the tile at sixteen times their wire capacitance
MEASURE_SLOW_CLOCK = $(SCALE_SPEF) $(MEASURE_TILE_SPEF) $(MEASURE_FAULTS)/slow_clock.spef \
                     --nets '^(clk|clknet_.*)$$' --factor 16

# The slow tile tree must take clk over its limit, and a missing SPEF must
# fail rather than pass on wires without parasitics
measure-insertion-faults:
	@mkdir -p $(MEASURE_FAULTS) && $(MEASURE_SLOW_CLOCK)
	@$(CHECK_FAIL) "slow tile clock tree" "^INSERTION FAIL:.*over: clk" $(MEASURE_FAULTS)/insertion_slow_clock.log \
	    $(MEASURE_MAKE) measure-insertion MEASURE_TILE_SPEF=$(MEASURE_FAULTS)/slow_clock.spef \
	    MEASURE_INSERTION_OUT=$(MEASURE_FAULTS)/insertion_slow_clock \
	 && $(CHECK_FAIL) "missing top parasitics" "^INSERTION FAIL: cannot measure.*missing input" \
	    $(MEASURE_FAULTS)/insertion_missing.log \
	    $(MEASURE_MAKE) measure-insertion MEASURE_TOP_SPEF=$(MEASURE_FAULTS)/missing.spef \
	    MEASURE_INSERTION_OUT=$(MEASURE_FAULTS)/insertion_missing \
	 && echo "INSERTION FAULTS PASS: the slow tile tree and the missing parasitics both failed" \
	 || { echo "INSERTION FAULTS FAIL: a fault got through"; exit 1; }

# The same slow tile tree launches the tiles' outputs late and takes their
# inputs late, which only a flat run sees: the worst path across a tile's edge
# must miss setup by 10 ps or more, and hold by 100 ps or more. A register
# whose clock pin is tied low in the tile's netlist must stop the check.
measure-timing-faults:
	@mkdir -p $(MEASURE_FAULTS) && $(MEASURE_SLOW_CLOCK)
	@$(CHECK_FAIL) "slow tile clock tree" "^FLAT TIMING FAIL:.*across tile edges setup -[0-9]{2,}\.[0-9] ps.*hold -[0-9]{3,}\." \
	    $(MEASURE_FAULTS)/timing_slow_clock.log \
	    $(MEASURE_MAKE) measure-timing MEASURE_TILE_SPEF=$(MEASURE_FAULTS)/slow_clock.spef \
	    MEASURE_TIMING_OUT=$(MEASURE_FAULTS)/timing_slow_clock \
	 && $(CHECK_FAIL) "missing tile netlist" "^FLAT TIMING FAIL: cannot measure.*missing input" \
	    $(MEASURE_FAULTS)/timing_missing.log \
	    $(MEASURE_MAKE) measure-timing MEASURE_TILE_NETLIST=$(MEASURE_FAULTS)/missing.v \
	    MEASURE_TIMING_OUT=$(MEASURE_FAULTS)/timing_missing \
	 && sed '0,/\.CLK(clknet_[^)]*)/s//.CLK(1'"'"'b0)/' $(MEASURE_TILE_NETLIST) > $(MEASURE_FAULTS)/unclocked.v \
	 && $(CHECK_FAIL) "register without a clock" "^FLAT TIMING FAIL: cannot measure.*registers have no clock arrival" \
	    $(MEASURE_FAULTS)/timing_unclocked.log \
	    $(MEASURE_MAKE) measure-timing MEASURE_TILE_NETLIST=$(MEASURE_FAULTS)/unclocked.v \
	    MEASURE_TIMING_OUT=$(MEASURE_FAULTS)/timing_unclocked \
	 && echo "FLAT TIMING FAULTS PASS: the slow tile tree, the missing netlist and the unclocked register all failed" \
	 || { echo "FLAT TIMING FAULTS FAIL: a fault got through"; exit 1; }

# A copy of the top's netlist whose root clock gate has its enable tied high:
# the idle run then clocks the tiles and feeders, and must fail the limit. The
# bench sees the open gate too and fails after the idle window, which the
# check reports, so the pattern asks for a ratio of 15% or more.
POWER_FAULTS        := $(MEASURE_BUILD)/power_faults
POWER_FAULT_NETLIST := $(POWER_FAULTS)/dei_top_gate_open.v

measure-power-faults:
	@mkdir -p $(dir $(POWER_FAULT_NETLIST))
	@sed '/\\u_clock_reset\.u_root_gate\.u_icg /,/;/ s/\.ENA([^)]*)/.ENA(1'"'"'b1)/' $(MEASURE_TOP_NETLIST) \
	    > $(POWER_FAULT_NETLIST)
	@! cmp -s $(MEASURE_TOP_NETLIST) $(POWER_FAULT_NETLIST) \
	 || { echo "IDLE POWER FAULTS FAIL: the root gate's enable was not found in $(MEASURE_TOP_NETLIST)"; exit 1; }
	@$(CHECK_FAIL) "root gate open" "^IDLE POWER FAIL: idle (1[5-9]|[2-9][0-9]|[0-9]{3,})\.[0-9]% of full load" \
	    $(POWER_FAULTS)/gate_open.log \
	    $(MEASURE_MAKE) measure-power MEASURE_TOP_NETLIST=$(POWER_FAULT_NETLIST) \
	    MEASURE_POWER_OUT=$(POWER_FAULTS)/gate_open \
	 && $(CHECK_FAIL) "missing top netlist" "^IDLE POWER FAIL: cannot measure.*missing input" \
	    $(POWER_FAULTS)/missing.log \
	    $(MEASURE_MAKE) measure-power MEASURE_TOP_NETLIST=$(POWER_FAULTS)/missing.v \
	    MEASURE_POWER_OUT=$(POWER_FAULTS)/missing \
	 && echo "IDLE POWER FAULTS PASS: the open root gate and the missing netlist both failed" \
	 || { echo "IDLE POWER FAULTS FAIL: a fault got through"; exit 1; }

# The split must stop on a missing activity file, and its report on a line of
# the cell list that it cannot read and on a level without spares. The last
# two take a copy of the split's last results, which must exist.
SPLIT_FAULTS := $(MEASURE_BUILD)/power_split_faults

measure-power-split-faults:
	@test -s $(MEASURE_SPLIT_OUT)/workload.cells.tsv \
	 || { echo "POWER SPLIT FAULTS FAIL: no results in $(MEASURE_SPLIT_OUT) to break, run measure-power-split first"; \
	      exit 1; }
	@rm -rf $(SPLIT_FAULTS) && mkdir -p $(SPLIT_FAULTS)/unparsed $(SPLIT_FAULTS)/no_spares
	@for copy in unparsed no_spares; do \
	    for file in $(MEASURE_SPLIT_OUT)/*.json $(MEASURE_SPLIT_OUT)/*.status $(MEASURE_SPLIT_OUT)/*.tsv; do \
	        ln -s $$(realpath $$file) $(SPLIT_FAULTS)/$$copy/ || exit 1; \
	    done; \
	done
	@rm $(SPLIT_FAULTS)/unparsed/workload.cells.tsv $(SPLIT_FAULTS)/no_spares/*.cells.tsv
	@sed '1000s/\t[^\t]*$$//' $(MEASURE_SPLIT_OUT)/workload.cells.tsv > $(SPLIT_FAULTS)/unparsed/workload.cells.tsv
	@for file in $(MEASURE_SPLIT_OUT)/*.cells.tsv; do \
	    awk -F '\t' -v OFS='\t' '$$3 == "top" && $$5 == "spare" { $$5 = "logic" } { print }' $$file \
	        > $(SPLIT_FAULTS)/no_spares/$$(basename $$file) || exit 1; \
	done
	@$(CHECK_FAIL) "missing activity" "^POWER SPLIT FAIL: cannot measure.*missing input" $(SPLIT_FAULTS)/missing.log \
	    $(MEASURE_MAKE) measure-power-split MEASURE_POWER_OUT=$(SPLIT_FAULTS)/no_activity \
	    MEASURE_SPLIT_OUT=$(SPLIT_FAULTS)/missing \
	 && $(CHECK_FAIL) "cut line" "^POWER SPLIT FAIL: cannot measure.*line 1000" $(SPLIT_FAULTS)/unparsed.log \
	    $(MEASURE_REPORT) power-split $(SPLIT_FAULTS)/unparsed --tiles 8 \
	 && $(CHECK_FAIL) "no spares" "^POWER SPLIT FAIL: cannot measure.*no spare" $(SPLIT_FAULTS)/no_spares.log \
	    $(MEASURE_REPORT) power-split $(SPLIT_FAULTS)/no_spares --tiles 8 \
	 && echo "POWER SPLIT FAULTS PASS: the missing activity, the cut line and the level without spares all failed" \
	 || { echo "POWER SPLIT FAULTS FAIL: a fault got through"; exit 1; }

# The histogram must stop on missing parasitics, and its report on a slack it
# cannot read and on a level without endpoints
HISTOGRAM_FAULTS := $(MEASURE_BUILD)/histogram_faults

slack-histogram-faults:
	@test -s $(HISTOGRAM_OUT)/tile.slacks \
	 || { echo "SLACK HISTOGRAM FAULTS FAIL: no results in $(HISTOGRAM_OUT) to break, run slack-histogram first"; \
	      exit 1; }
	@rm -rf $(HISTOGRAM_FAULTS) && mkdir -p $(HISTOGRAM_FAULTS)/unparsed $(HISTOGRAM_FAULTS)/empty
	@cp $(HISTOGRAM_OUT)/*.json $(HISTOGRAM_OUT)/*.status $(HISTOGRAM_OUT)/*.slacks $(HISTOGRAM_FAULTS)/unparsed/
	@cp $(HISTOGRAM_OUT)/*.json $(HISTOGRAM_OUT)/*.status $(HISTOGRAM_OUT)/*.slacks $(HISTOGRAM_FAULTS)/empty/
	@sed -i '100s/^[^ ]*/n\/a/' $(HISTOGRAM_FAULTS)/unparsed/tile.slacks
	@: > $(HISTOGRAM_FAULTS)/empty/top.slacks
	@$(CHECK_FAIL) "missing tile parasitics" "^SLACK HISTOGRAM FAIL: cannot measure.*missing input" \
	    $(HISTOGRAM_FAULTS)/missing.log \
	    $(MEASURE_MAKE) slack-histogram HISTOGRAM_TILE_SPEF=$(HISTOGRAM_FAULTS)/missing.spef \
	    HISTOGRAM_OUT=$(HISTOGRAM_FAULTS)/missing \
	 && $(CHECK_FAIL) "unreadable slack" "^SLACK HISTOGRAM FAIL: cannot measure.*line 100" $(HISTOGRAM_FAULTS)/unparsed.log \
	    $(MEASURE_REPORT) histogram $(HISTOGRAM_FAULTS)/unparsed --levels tile top --bin 10 --upper 100 \
	 && $(CHECK_FAIL) "no endpoints" "^SLACK HISTOGRAM FAIL: cannot measure.*no endpoint" $(HISTOGRAM_FAULTS)/empty.log \
	    $(MEASURE_REPORT) histogram $(HISTOGRAM_FAULTS)/empty --levels tile top --bin 10 --upper 100 \
	 && echo "SLACK HISTOGRAM FAULTS PASS: the missing parasitics, the unreadable slack and the empty level all failed" \
	 || { echo "SLACK HISTOGRAM FAULTS FAIL: a fault got through"; exit 1; }
