# ==============================================================================
# checks.mk
# Engine bench, its faults and the proofs
# ==============================================================================

.PHONY: engine-bench engine-faults proofs proof-faults

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

# Each command with the Debian package that gives it, or - where none gives
# the command that the checks need. Debian's yosys (0.52) has no read_slang,
# with which every proof reads its RTL, so neither yosys nor yosys-smtbmc is
# taken from it. sby and yices-smt2 have no Debian package.
ENGINE_TOOLS  := python3:python3 timeout:coreutils $(UNIT_SIM_TOOL):-
PROOF_TOOLS   := timeout:coreutils sby:- yosys:- yosys-smtbmc:- yosys-abc:yosys-abc \
                 yices-smt2:- z3:z3
INSTALL_TOOLS := tb/install_tools.sh

# ------------------------------------------------------------------------------
# Engine bench and its faults
# ------------------------------------------------------------------------------

# The case of seed 1. The limits are in seconds, for each run of the bench
# and for all the faults together.
ENGINE_OUT          := $(BUILD)/engine
ENGINE_SEED         := 1
ENGINE_BENCH_LIMIT  ?= 120
ENGINE_FAULTS_LIMIT ?= 900

# Core resets of one to three cycles (AT:LENGTH:SEGMENT) in E1's reads, H1's
# merges and D1's reads of set S. Two tiles follow each, and a run fails
# unless the reset falls in the segment given.
ENGINE_RESETS       ?= 1500:1:E1 3800:2:H1_P1 5000:3:D1

engine-bench:
	@$(INSTALL_TOOLS) "ENGINE BENCH" $(ENGINE_OUT)/bench/install.log $(ENGINE_TOOLS)
	@ENGINE_TIME_LIMIT=$(ENGINE_BENCH_LIMIT) ENGINE_RESETS="$(ENGINE_RESETS)" tb/engine/run_bench.sh $(ENGINE_OUT)/bench $(ENGINE_SEED) \
	    $(call unit_sim,tb/engine/files.f,tb_engine)

# Every fault of tb/engine/mutate.py must fail the bench at its own check
engine-faults:
	@$(INSTALL_TOOLS) "ENGINE FAULTS" $(ENGINE_OUT)/faults/install.log $(ENGINE_TOOLS)
	@ENGINE_TIME_LIMIT=$(ENGINE_FAULTS_LIMIT) tb/engine/run_faults.sh $(ENGINE_OUT)/faults $(ENGINE_SEED) \
	    "$(call unit_sim,{files},tb_engine) +case={case} {args}"

# ------------------------------------------------------------------------------
# Proofs of tb/formal
# ------------------------------------------------------------------------------

proofs:
	@$(INSTALL_TOOLS) "PROOFS" $(BUILD)/formal/proofs_install.log $(PROOF_TOOLS)
	@$(MAKE) --no-print-directory -C tb/formal proofs

proof-faults:
	@$(INSTALL_TOOLS) "PROOF FAULTS" $(BUILD)/formal/faults_install.log $(PROOF_TOOLS)
	@$(MAKE) --no-print-directory -C tb/formal faults
