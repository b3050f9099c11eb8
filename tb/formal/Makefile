# ==============================================================================
# Makefile
# Proofs that tile 4's weight_load stuck at 1 changes no output
# ==============================================================================

ROOT  := ../..
BUILD := $(ROOT)/build/formal
SBY   ?= sby

.PHONY: all proofs faults engine tile column engine-fault tile-fault column-fault clean

all: proofs faults

proofs: engine tile column

faults: engine-fault tile-fault column-fault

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
	grep -q "^module dei_tile_mutant$$" $@
	grep -q "slot_enable\[s\] = 1'b1 && (weight_slot" $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# Every load writes every slot
$(BUILD)/dei_tile_fault.sv: $(ROOT)/rtl/tile/dei_tile.sv
	mkdir -p $(BUILD)
	sed -e 's/^module dei_tile$$/module dei_tile_mutant/' \
	    -e "s/slot_enable\[s\] = weight_load && (weight_slot == SLOT_W'(s));/slot_enable[s] = weight_load \&\& 1'b1;/" \
	    $< > $@
	grep -q "^module dei_tile_mutant$$" $@
	grep -q "slot_enable\[s\] = weight_load && 1'b1;" $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# E1 loads one slot fewer than it reads
$(BUILD)/dei_sequencer_fault.sv: $(ROOT)/rtl/top/dei_sequencer.sv
	mkdir -p $(BUILD)
	sed -e "s/SEG_E1:    return 5'd9;/SEG_E1:    return 5'd8;/" $< > $@
	grep -q "SEG_E1:    return 5'd8;" $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

# Products add their old value. The copy keeps the module name, because it
# stands in for the column in both places.
$(BUILD)/column/dei_tile_column_fault.sv: $(ROOT)/rtl/tile/dei_tile_column.sv
	mkdir -p $(@D)
	sed -e 's/product\[i\] <= \$$signed(activation/product[i] <= product[i] + $$signed(activation/' $< > $@
	grep -q 'product\[i\] <= product\[i\] + \$$signed(activation\[8\*i +: 8\]) \* \$$signed(selected' $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A proof passes only on the solver's PASS, and a fault only on its FAIL, so
# an error or a time-out fails either way. A prove run of the induction
# engine takes two processes.
JOBS ?= 2

define sby_run
	$(SBY) -f -j $(JOBS) --prefix $(BUILD)/$(1) $(1).sby $(2) > $(BUILD)/$(1)_$(2).log 2>&1 || true
	tail -n 1 $(BUILD)/$(1)_$(2).log
	grep -q "^$(3)" $(BUILD)/$(1)_$(2)/status

endef

TILE_TASKS := slot0 slot1 slot2 slot3 read0 read1 read2 read3 output

engine: $(BUILD)/dei_sequencer_fault.sv
	$(call sby_run,engine_tile_ports,held,PASS)

engine-fault: $(BUILD)/dei_sequencer_fault.sv
	$(call sby_run,engine_tile_ports,fault,FAIL)

tile: $(BUILD)/dei_tile_mutant.sv $(BUILD)/dei_tile_fault.sv
	$(foreach task,$(TILE_TASKS),$(call sby_run,tile_slot_check,$(task),PASS))

tile-fault: $(BUILD)/dei_tile_mutant.sv $(BUILD)/dei_tile_fault.sv
	$(call sby_run,tile_slot_check,fault,FAIL)

column: BUILD := $(BUILD)/column
column: $(BUILD)/column/dei_tile_column_fault.sv
	$(call sby_run,column_pipe_check,sums,PASS)

column-fault: BUILD := $(BUILD)/column
column-fault: $(BUILD)/column/dei_tile_column_fault.sv
	$(call sby_run,column_pipe_check,fault,FAIL)

clean:
	rm -rf $(BUILD)
