# ==============================================================================
# Makefile
# Implementation stages of the deinterlacer, tile and top
# ==============================================================================

FLOW_HOME       ?= /opt/orfs/flow
BUILD           := build
THREADS         ?= 4
SIGNOFF_SDC_DIR := /opt/signoff
OPENROAD        := openroad -threads $(THREADS) -no_splash -no_init -exit

.DEFAULT_GOAL   := help
.DELETE_ON_ERROR:

# ==============================================================================
# Content stamps
# ==============================================================================

# Each stage depends on a stamp of its inputs, which is rewritten only when
# their content changes, so that a fresh checkout or a touched file redoes no
# stage. $(call stamp,NAME,FILES) names the stamp and defines its rule.
STAMPS := $(BUILD)/stamps

.PHONY: FORCE

define stamp_rule
$(STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $(STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

stamp = $(eval $(call stamp_rule,$(1),$(2)))$(STAMPS)/$(1).md5

include tools/tools.mk
include flow/common/platform.mk
include $(sort $(filter-out tools/tools.mk,$(wildcard tools/*.mk)))
include flow/tile/tile.mk
include $(wildcard flow/top/*.mk)
include flow/measure/measure.mk
include flow/handoff/handoff.mk
include flow/common/base_digest.mk
include tb/checks.mk
include $(wildcard eco/*/*.mk)
include flow/eco/eco.mk

.PHONY: help

help:
	@echo "Tile stages: tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-route tile-gds tile-views"
	@echo "Tile checks: tile-check tile-picture tile-early, and equiv-tile for equivalence"
	@echo "All of the tile: tile, and tile-clean to start again"
	@echo "Top stages: as flow/top/top.mk lists them"
	@echo "Hand-off: handoff handoff-check handoff-check-faults"
	@echo "Engine and proofs: engine-bench engine-faults proofs proof-faults"

# ==============================================================================
# Top-level floorplan check
# ==============================================================================

TOP_CHECK_DEF ?= $(BUILD)/top/4_place.def

.PHONY: top-check

top-check: $(BUILD)/top/4_place.odb flow/check_floorplan.tcl flow/top/floorplan_rules.tcl
	env LAYOUT_DEF=$(TOP_CHECK_DEF) EXTRA_LEFS="$(MACRO_LEFS) $(TILE_LEF)" RULES=flow/top/floorplan_rules.tcl \
	    FLOW_SCRIPTS="flow/top/settings.tcl flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/place.tcl" \
	    $(OPENROAD) flow/check_floorplan.tcl

# ==============================================================================
# SLVT share across the hierarchy
# ==============================================================================

VT_TOP_DEF ?= $(BUILD)/top/8_recover.def
VT_SHARE = python3 flow/check_vt_share.py $(VT_TOP_DEF) --block dei_tile $(BUILD)/tile/7_recover.def

.PHONY: vt-share vt-share-faults

vt-share: $(BUILD)/top/8_recover.odb $(BUILD)/tile/7_recover.odb
	$(VT_SHARE)

# The routed cells against a limit of 5% must fail
vt-share-faults: $(BUILD)/top/8_recover.odb $(BUILD)/tile/7_recover.odb
	@if $(VT_SHARE) --limit 5 > $(BUILD)/vt_share_fault.log; then \
	    echo "VT SHARE FAULTS FAIL: a limit of 5% passed"; exit 1; \
	else \
	    echo "VT SHARE FAULTS PASS: a limit of 5% failed"; \
	fi

# ==============================================================================
# Continuous integration
# ==============================================================================

CI_OUT  := $(BUILD)/ci
CI_JOBS ?= 8

.PHONY: ci ci-model ci-function ci-tile ci-top ci-bypass

ci: ci-model ci-function ci-tile ci-top ci-bypass
	@echo "CI PASS"

# Reference model and bank schedule
ci-model:
	python3 model/test_model.py
	python3 model/dei_schedule.py

# Specification lock, design, bench, coverage and mutants at both levels, then
# the engine bench and the proofs with their faults
ci-function:
	signoff run signoff/dei_tile.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/tile_function
	signoff run signoff/dei_top.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/top_function
	$(MAKE) four-state engine-bench engine-faults proofs proof-faults

# The tile to GDS and views, with its checks
ci-tile:
	$(MAKE) tile
	python3 flow/check_slack.py dei_tile place $(BUILD)/tile/reports/4_place/worst_slack.rpt
	python3 flow/check_slack.py dei_tile route $(BUILD)/tile/reports/6_route/worst_slack.rpt --hold \
	    --drc $(BUILD)/tile/reports/6_route/drc.rpt
	python3 flow/check_slack.py dei_tile recover $(BUILD)/tile/reports/7_recover/worst_slack.rpt --hold
	signoff run signoff/dei_tile.toml -j $(CI_JOBS) --early $(BUILD)/tile/4_place.def --out $(CI_OUT)/tile_early
	$(MAKE) equiv-tile scan-shift-tile

# The top to GDS, with its checks
ci-top: ci-tile
	$(MAKE) top top-check
	python3 flow/check_slack.py dei_top place $(BUILD)/top/reports/4_place/worst_slack.rpt
	python3 flow/check_slack.py dei_top eco $(BUILD)/top/reports/7_eco/worst_slack.rpt --hold \
	    --drc $(BUILD)/top/reports/7_eco/drc.rpt
	python3 flow/check_slack.py dei_top recover $(BUILD)/top/reports/8_recover/worst_slack.rpt --hold
	signoff run signoff/dei_top.toml -j $(CI_JOBS) --early $(BUILD)/top/4_place.def --out $(CI_OUT)/top_early
	$(MAKE) equiv-top scan-shift-top vt-share base-digest-check

# The CTRL.BYPASS change on the routed top, with its equivalence and wiring
ci-bypass: ci-top
	$(MAKE) eco-bypass eco-bypass-start-faults
	python3 flow/check_slack.py dei_top bypass $(BUILD)/eco_bypass/reports/worst_slack.rpt --hold

# ==============================================================================
# Sign-off of every level from a clean checkout
# ==============================================================================

.PHONY: signoff signoff-runs signoff-checks

# The sign-off runs of both levels and the project's own checks go side by
# side, and each of them is judged even when an earlier one fails. The top's
# run follows the tile's, whose run its levels check reads.
# SIGNOFF_FLAGS=--release makes both runs release runs.
SIGNOFF_FLAGS ?=

signoff: tile top eco-bypass-layout
	$(MAKE) -k -j2 --no-print-directory signoff-runs signoff-checks

signoff-runs:
	status=0; \
	signoff run signoff/dei_tile.toml -j $(CI_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dei_tile || status=1; \
	signoff run signoff/dei_top.toml -j $(CI_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dei_top || status=1; \
	signoff run signoff/dei_top_bypass.toml -j $(CI_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dei_top_bypass \
	    || status=1; \
	exit $$status

signoff-checks:
	status=0; \
	for check in tile-check top-check four-state scan-shift-tile scan-shift-top vt-share measure \
	    engine-bench engine-faults proofs proof-faults base-digest-check signoff-checks-bypass; do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# The same own checks on the top with CTRL.BYPASS, and those of the change
BYPASS_CHECKS = CHECKS_BUILD=$(BUILD)/checks_bypass MEASURE_BUILD=$(BUILD)/measure_bypass \
                SCAN_TOP_NETLIST=$(BUILD)/eco_bypass/8_route.v MEASURE_TOP_NETLIST=$(BUILD)/eco_bypass/8_route.v \
                MEASURE_TOP_SPEF=$(BUILD)/eco_bypass/8_route.spef MEASURE_DESIGN=designs/dei_top_bypass.json \
                FOUR_STATE_FILES=$(BUILD)/eco_bypass/four_state.f TOP_CHECK_DEF=$(BUILD)/eco_bypass/8_route.def \
                VT_TOP_DEF=$(BUILD)/eco_bypass/8_route.def SPARES_IN_USE=$(ECO_SPARES)

.PHONY: signoff-checks-bypass

signoff-checks-bypass: eco-bypass-layout
	status=0; \
	for check in top-check four-state scan-shift-top vt-share measure equiv-bypass equiv-bypass-fault eco-bypass-wiring \
	    eco-bypass-start-faults eco-bypass-bench eco-bypass-bench-faults; do \
	    $(MAKE) $(BYPASS_CHECKS) $$check || status=1; \
	done; \
	exit $$status
