# ==============================================================================
# base_digest.mk
# Digests of the levels' base layers, and their checks
# ==============================================================================

BASE_DIGEST        := python3 flow/common/base_digest.py
BASE_DIGEST_DIR    := flow/digest
BASE_DIGEST_WORK   ?= $(BUILD)/base_digest
BASE_DIGEST_LEVELS := dei_top dei_tile

# Routed DEF of each level, the top's after its timing ECO
BASE_DIGEST_DEF_dei_top  ?= $(BUILD)/top/8_recover.def
BASE_DIGEST_DEF_dei_tile ?= $(BUILD)/tile/7_recover.def

.PHONY: base-digest base-digest-check base-digest-faults

# ------------------------------------------------------------------------------
# Digests and their check
# ------------------------------------------------------------------------------

# Both targets read the DEFs as they stand and never remake a stage, so that
# they cannot start a layout run. The digests are committed, the DEFs are not.
base-digest:
	@mkdir -p $(BASE_DIGEST_DIR)
	@$(foreach level,$(BASE_DIGEST_LEVELS), \
	    $(BASE_DIGEST) write $(level) $(BASE_DIGEST_DEF_$(level)) $(BASE_DIGEST_DIR)/$(level).digest &&) true

# Every level is judged even when an earlier one fails
base-digest-check:
	@status=0; \
	$(foreach level,$(BASE_DIGEST_LEVELS), \
	    $(BASE_DIGEST) check $(BASE_DIGEST_DIR)/$(level).digest $(BASE_DIGEST_DEF_$(level)) || status=1;) \
	exit $$status

# ------------------------------------------------------------------------------
# Faults that the check must find
# ------------------------------------------------------------------------------

# The faults are judged against a digest of the top's DEF as it stands, so
# that a committed digest of another layout cannot hide a missed fault
BASE_DIGEST_FAULT_DEF := $(BASE_DIGEST_DEF_dei_top)

base-digest-faults:
	@rm -rf $(BASE_DIGEST_WORK) && mkdir -p $(BASE_DIGEST_WORK)
	@$(BASE_DIGEST) write dei_top $(BASE_DIGEST_FAULT_DEF) $(BASE_DIGEST_WORK)/dei_top.digest
	@$(BASE_DIGEST) move-cell $(BASE_DIGEST_FAULT_DEF) $(BASE_DIGEST_WORK)/moved_cell.def
	@$(BASE_DIGEST) swap-master $(BASE_DIGEST_FAULT_DEF) $(BASE_DIGEST_WORK)/swapped_master.def
	@: > $(BASE_DIGEST_WORK)/empty.def
	@sed '/^COMPONENTS /,$$d' $(BASE_DIGEST_FAULT_DEF) > $(BASE_DIGEST_WORK)/no_components.def
	@sed 's/^instances .*/instances    many/' $(BASE_DIGEST_WORK)/dei_top.digest > $(BASE_DIGEST_WORK)/bad_line.digest
	@$(CHECK_FAIL) "cell moved" "^BASE DIGEST FAIL: dei_top .* in 1 of [0-9]+ bands$$" \
	    $(BASE_DIGEST_WORK)/moved_cell.log \
	    $(BASE_DIGEST) check $(BASE_DIGEST_WORK)/dei_top.digest $(BASE_DIGEST_WORK)/moved_cell.def \
	 && $(CHECK_FAIL) "master swapped" "^BASE DIGEST FAIL: dei_top .* in 2 master counts, 1 of [0-9]+ bands$$" \
	    $(BASE_DIGEST_WORK)/swapped_master.log \
	    $(BASE_DIGEST) check $(BASE_DIGEST_WORK)/dei_top.digest $(BASE_DIGEST_WORK)/swapped_master.def \
	 && $(CHECK_FAIL) "DEF empty" "^BASE DIGEST FAIL: cannot run, .*empty.def is empty" \
	    $(BASE_DIGEST_WORK)/empty.log \
	    $(BASE_DIGEST) check $(BASE_DIGEST_WORK)/dei_top.digest $(BASE_DIGEST_WORK)/empty.def \
	 && $(CHECK_FAIL) "COMPONENTS missing" "^BASE DIGEST FAIL: cannot run, .* has no COMPONENTS section" \
	    $(BASE_DIGEST_WORK)/no_components.log \
	    $(BASE_DIGEST) check $(BASE_DIGEST_WORK)/dei_top.digest $(BASE_DIGEST_WORK)/no_components.def \
	 && $(CHECK_FAIL) "digest line" "^BASE DIGEST FAIL: cannot run, .*bad_line.digest:[0-9]+: line cannot be parsed" \
	    $(BASE_DIGEST_WORK)/bad_line.log \
	    $(BASE_DIGEST) check $(BASE_DIGEST_WORK)/bad_line.digest $(BASE_DIGEST_FAULT_DEF) \
	 && echo "BASE DIGEST FAULTS PASS: the moved cell, the swapped master, the empty DEF, the DEF without components and the bad digest line all failed" \
	 || { echo "BASE DIGEST FAULTS FAIL: a fault got through"; exit 1; }
