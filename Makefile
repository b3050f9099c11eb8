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

include tools/tools.mk
include flow/common/platform.mk
include $(sort $(filter-out tools/tools.mk,$(wildcard tools/*.mk)))
include flow/tile/tile.mk
include $(wildcard flow/top/*.mk)

.PHONY: help

help:
	@echo "Tile stages: tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-route tile-gds tile-views"
	@echo "Tile checks: tile-check tile-equiv tile-picture tile-early"
	@echo "All of the tile: tile, and tile-clean to start again"
	@echo "Top stages: as flow/top/top.mk lists them"
