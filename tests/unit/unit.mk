# ===========================================================================
# unit.mk : unit testbenches of the stream and control units
# ===========================================================================

UNIT_DIR   := tests/unit
UNIT_BUILD := build/unit
UNIT_SRAM  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
UNIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
UNIT_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
              --timescale 1ns/1ps --x-initial unique --x-assign unique

UNIT_fdc_fe_fifo_tb        := rtl/fdc_fe_fifo.sv rtl/fdc_sync.sv rtl/fdc_rst_sync.sv
UNIT_fdc_parser_tb         := -DFUNCTIONAL -DUNIT_DELAY= rtl/fdc_parser.sv rtl/fdc_cg.sv \
                              $(UNIT_CELLS)/primitives.v $(UNIT_CELLS)/sky130_fd_sc_hd.v
UNIT_fdc_output_tb         := rtl/fdc_output.sv
UNIT_fdc_input_loader_tb   := -DFUNCTIONAL -DUNIT_DELAY= rtl/fdc_input.sv rtl/fdc_parser.sv rtl/fdc_loader.sv \
                              rtl/fdc_ctrl.sv rtl/fdc_sram.sv rtl/fdc_cg.sv $(UNIT_SRAM) \
                              $(UNIT_CELLS)/primitives.v $(UNIT_CELLS)/sky130_fd_sc_hd.v

UNIT_BENCHES := fdc_fe_fifo_tb fdc_parser_tb fdc_output_tb fdc_input_loader_tb

.PHONY: unit unit-bad

$(UNIT_BUILD)/%/bench: $(UNIT_DIR)/%.sv
	mkdir -p $(@D)
	verilator $(UNIT_FLAGS) --top-module $* -Mdir $(@D) -o bench $< $(UNIT_$*) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

# Each run must end with BENCH PASS and no failed assertion
define unit_run
	$(1) $(2) +verilator+rand+reset+2 2>&1 | grep -v "Reading\|Writing" > $(1).$(3).log; \
	    grep -q "^BENCH PASS" $(1).$(3).log && ! grep -q "BENCH FAIL\|Assertion failed" $(1).$(3).log \
	    || { echo "unit: $(1) $(2) failed"; tail -5 $(1).$(3).log; exit 1; }
endef

unit: $(foreach bench,$(UNIT_BENCHES),$(UNIT_BUILD)/$(bench)/bench)
	for seed in 1 2 3 4; do \
	    $(call unit_run,$(UNIT_BUILD)/fdc_fe_fifo_tb/bench,+seed=$$seed +verilator+seed+$$seed,$$seed); \
	    $(call unit_run,$(UNIT_BUILD)/fdc_parser_tb/bench,+seed=$$seed +verilator+seed+$$seed,$$seed); \
	    $(call unit_run,$(UNIT_BUILD)/fdc_output_tb/bench,+seed=$$seed +verilator+seed+$$seed,$$seed); \
	done
	for test in normal fast drop; do \
	    $(call unit_run,$(UNIT_BUILD)/fdc_input_loader_tb/bench,+test=$$test +seed=1,$$test); \
	done
	for blocks in 254 255 256 257 262; do \
	    $(call unit_run,$(UNIT_BUILD)/fdc_output_tb/bench,+test=long_stall +blocks=$$blocks +seed=1 +verilator+seed+1,stall$$blocks); \
	done
	@echo "unit: all runs passed"

# The late load start of the r1 run must trip the slot overwrite check, and
# a skid buffer that loses its word must fail the output testbench
unit-bad: $(UNIT_BUILD)/fdc_input_loader_tb/bench $(UNIT_BUILD)/fdc_output_bad/bench
	if $(UNIT_BUILD)/fdc_input_loader_tb/bench +test=r1 +seed=1 2>&1 \
	    | grep -q "^BENCH PASS"; then echo "unit-bad: r1 passed"; exit 1; fi
	@echo "unit-bad: r1 failed as it must"
	if $(UNIT_BUILD)/fdc_output_bad/bench +seed=1 +verilator+seed+1 2>&1 \
	    | grep -q "^BENCH PASS"; then echo "unit-bad: output with a broken skid buffer passed"; exit 1; fi
	@echo "unit-bad: output with a broken skid buffer failed as it must"

# Output stage whose skid register never takes the popped word
$(UNIT_BUILD)/fdc_output_bad/bench: $(UNIT_DIR)/fdc_output_tb.sv rtl/fdc_output.sv
	mkdir -p $(@D)
	sed 's/skid_word <= head_word;/skid_word <= skid_word;/' rtl/fdc_output.sv > $(@D)/fdc_output.sv
	! cmp -s rtl/fdc_output.sv $(@D)/fdc_output.sv
	verilator $(UNIT_FLAGS) --top-module fdc_output_tb -Mdir $(@D) -o bench $< $(@D)/fdc_output.sv > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }
