# ==============================================================================
# Makefile
# Proofs that tile 4's weight_load stuck at 1 changes no output
# ==============================================================================

ROOT  := ../..
BUILD := $(ROOT)/build/formal
SBY   ?= sby

.DELETE_ON_ERROR:

.PHONY: all proofs faults engine tile column engine-fault tile-fault column-fault clean

all: proofs faults

# ------------------------------------------------------------------------------
# Mutated copies
# ------------------------------------------------------------------------------

# Each copy is checked for its change and for no other, because a
# substitution that misses would leave two equal designs and an empty proof
$(BUILD)/dei_tile_mutant.sv: $(ROOT)/rtl/tile/dei_tile.sv
	mkdir -p $(BUILD)
	sed -e 's/^module dei_tile$$/module dei_tile_mutant/' \
	    -e "s/slot_enable\[s\] = weight_load && (weight_slot == SLOT_W'(s));/slot_enable[s] = 1'b1 \&\& (weight_slot == SLOT_W'(s));/" \
	    $< > $@
	@grep -q "^module dei_tile_mutant$$" $@ \
	 && grep -q "slot_enable\[s\] = 1'b1 && (weight_slot" $@ \
	 && test $$(diff $< $@ | grep -c '^>') -eq 2 \
	 || { echo "FORMAL COPY FAIL: $(@F) does not hold exactly its change"; exit 1; }

# Every load writes every slot
$(BUILD)/dei_tile_fault.sv: $(ROOT)/rtl/tile/dei_tile.sv
	mkdir -p $(BUILD)
	sed -e 's/^module dei_tile$$/module dei_tile_mutant/' \
	    -e "s/slot_enable\[s\] = weight_load && (weight_slot == SLOT_W'(s));/slot_enable[s] = weight_load \&\& 1'b1;/" \
	    $< > $@
	@grep -q "^module dei_tile_mutant$$" $@ \
	 && grep -q "slot_enable\[s\] = weight_load && 1'b1;" $@ \
	 && test $$(diff $< $@ | grep -c '^>') -eq 2 \
	 || { echo "FORMAL COPY FAIL: $(@F) does not hold exactly its change"; exit 1; }

# E1 loads one slot fewer than it reads
$(BUILD)/dei_sequencer_fault.sv: $(ROOT)/rtl/top/dei_sequencer.sv
	mkdir -p $(BUILD)
	sed -e "s/SEG_E1:    return 5'd9;/SEG_E1:    return 5'd8;/" $< > $@
	@grep -q "SEG_E1:    return 5'd8;" $@ \
	 && test $$(diff $< $@ | grep -c '^>') -eq 1 \
	 || { echo "FORMAL COPY FAIL: $(@F) does not hold exactly its change"; exit 1; }

# Products add their old value. The copy keeps the module name, because it
# stands in for the column in both places.
$(BUILD)/column/dei_tile_column_fault.sv: $(ROOT)/rtl/tile/dei_tile_column.sv
	mkdir -p $(@D)
	sed -e 's/product\[i\] <= \$$signed(activation/product[i] <= product[i] + $$signed(activation/' $< > $@
	@grep -q 'product\[i\] <= product\[i\] + \$$signed(activation\[8\*i +: 8\]) \* \$$signed(selected' $@ \
	 && test $$(diff $< $@ | grep -c '^>') -eq 1 \
	 || { echo "FORMAL COPY FAIL: $(@F) does not hold exactly its change"; exit 1; }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A proof passes only on the solver's PASS, and a fault only on its FAIL, so
# an error or a time-out fails either way. A prove run of the induction
# engine takes two processes.
JOBS  := 2

# Seconds for one task, above the 2,400 s that engine_tile_ports.sby sets
TASK_LIMIT ?= 3000

PROVE = BUILD=$(BUILD) SBY=$(SBY) JOBS=$(JOBS) PROOF_TIME_LIMIT=$(TASK_LIMIT) ./prove.sh

ENGINE_PROOFS := engine_tile_ports:held
TILE_PROOFS   := $(addprefix tile_slot_check:,slot0 slot1 slot2 slot3 read0 read1 read2 read3 output)
COLUMN_PROOFS := column_pipe_check:sums
FAULT_RUNS    := engine_tile_ports:fault tile_slot_check:fault column_pipe_check:fault

COPIES := $(BUILD)/dei_tile_mutant.sv $(BUILD)/dei_tile_fault.sv $(BUILD)/dei_sequencer_fault.sv \
          $(BUILD)/column/dei_tile_column_fault.sv

proofs: $(COPIES)
	@$(PROVE) PROOFS PASS $(ENGINE_PROOFS) $(TILE_PROOFS) $(COLUMN_PROOFS)

faults: $(COPIES)
	@$(PROVE) "PROOF FAULTS" FAIL $(FAULT_RUNS)

engine: $(COPIES)
	@$(PROVE) PROOFS PASS $(ENGINE_PROOFS)

tile: $(COPIES)
	@$(PROVE) PROOFS PASS $(TILE_PROOFS)

column: $(COPIES)
	@$(PROVE) PROOFS PASS $(COLUMN_PROOFS)

engine-fault: $(COPIES)
	@$(PROVE) "PROOF FAULTS" FAIL engine_tile_ports:fault

tile-fault: $(COPIES)
	@$(PROVE) "PROOF FAULTS" FAIL tile_slot_check:fault

column-fault: $(COPIES)
	@$(PROVE) "PROOF FAULTS" FAIL column_pipe_check:fault

clean:
	rm -rf $(BUILD)
