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

# Whole block, with the project's SRAM model, which also stops a run where
# port 1 reads the word that port 0 writes at the same edge
UNIT_DROP_RTL     := $(addprefix rtl/,fdc.sv fdc_bfly.sv fdc_cg.sv fdc_coef.sv fdc_combiner.sv \
                       fdc_ctrl.sv fdc_fe_fifo.sv fdc_fft_seq.sv fdc_fp10_add.sv fdc_fp10_from_fix.sv \
                       fdc_fp10_mul.sv fdc_fp10_mulp.sv fdc_fp10_mulr.sv fdc_fp10_qfix.sv \
                       fdc_fp10_recip.sv fdc_fp10_rtab.sv fdc_fp10_sint.sv fdc_fp10_tofix.sv \
                       fdc_input.sv fdc_loader.sv fdc_output.sv fdc_parser.sv fdc_pilot_rom.sv \
                       fdc_rst_sync.sv fdc_sram.sv fdc_sync.sv fdc_tracker.sv fdc_weights.sv \
                       fdc_weights_gtab.sv fdc_xbar.sv fdc_twiddle.svh)
UNIT_fdc_drop_tb  := -DFUNCTIONAL -DUNIT_DELAY= -Irtl $(filter %.sv,$(UNIT_DROP_RTL)) \
                     tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
                     $(UNIT_CELLS)/primitives.v $(UNIT_CELLS)/sky130_fd_sc_hd.v
UNIT_DROP_CASES   := drop pilot_busy pilot_drop
UNIT_DROP_VECTORS := $(foreach case,$(UNIT_DROP_CASES),$(UNIT_BUILD)/fdc_drop_tb/$(case)/drop_stim.hex)

UNIT_BENCHES := fdc_fe_fifo_tb fdc_parser_tb fdc_output_tb fdc_input_loader_tb fdc_drop_tb

.PHONY: unit unit-bad

$(UNIT_BUILD)/%/bench: $(UNIT_DIR)/%.sv
	mkdir -p $(@D)
	verilator $(UNIT_FLAGS) --top-module $* -Mdir $(@D) -o bench $< $(UNIT_$*) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

$(UNIT_BUILD)/fdc_drop_tb/bench: $(UNIT_DROP_RTL) tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv

# Dropped-block vectors, written by the model at build time
$(UNIT_BUILD)/fdc_drop_tb/%/drop_stim.hex: $(UNIT_DIR)/drop_case.py model/fdc_model.py model/gen_cases.py
	$(MODEL_PYTHON) $< --case $* --out $(@D)

# Each run must end with BENCH PASS and no failed assertion
define unit_run
	$(1) $(2) +verilator+rand+reset+2 2>&1 | grep -v "Reading\|Writing" > $(1).$(3).log; \
	    grep -q "^BENCH PASS" $(1).$(3).log && ! grep -q "BENCH FAIL\|Assertion failed" $(1).$(3).log \
	    || { echo "unit: $(1) $(2) failed"; tail -5 $(1).$(3).log; exit 1; }
endef

unit: $(foreach bench,$(UNIT_BENCHES),$(UNIT_BUILD)/$(bench)/bench) $(UNIT_DROP_VECTORS)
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
	for case in $(UNIT_DROP_CASES); do \
	    $(call unit_run,$(UNIT_BUILD)/fdc_drop_tb/bench,+test=drop +vectors=$(UNIT_BUILD)/fdc_drop_tb/$$case,$$case); \
	done
	$(call unit_run,$(UNIT_BUILD)/fdc_fe_fifo_tb/bench,+test=reset_skew +seed=1 +verilator+seed+1,reset_skew)
	$(call unit_run,$(UNIT_BUILD)/fdc_fe_fifo_tb/bench,+test=reset_write +seed=1 +verilator+seed+1,reset_write)
	@echo "unit: all runs passed"

# The late load start of the r1 run must trip the slot overwrite check, a
# skid buffer that loses its word must fail the output testbench, and a FIFO
# whose overflow flag never sets must fail the control of the reset_skew run.
# The RTL as it was before three of its faults were mended must fail the
# runs written for them: a dropped block that leaves the block scalars
# alone, a queue count that wraps at 256 waiting blocks, and an overflow
# flag that takes the full compare straight at a front-end reset.
#
# The FIFO write side's reset mend has three parts, and each undone alone
# must fail its reset_write sub-case. A write enable without the reset
# term is seen only with the read side's reset 10.0 ns late (the bound on
# the reset paths) and the last word before the reset in slot 0, at 13.0
# and 12.5 ns. With the held address, words driven in reset reach slot 0
# only from the second clk_fe edge of the reset. The read side is cleared
# before that edge when the pin reaches both sides together, and at
# 10.0 ns even with the read side 10.0 ns late, so no case catches that
# part there. The slot address from wr_bin fails the pointer skew cases
# with the pointer bits cleared first, and a combinational full flag fails
# the full skew cases with wr_gray and the read pointer synchronizer
# cleared first.
unit-bad: $(UNIT_BUILD)/fdc_input_loader_tb/bench $(UNIT_BUILD)/fdc_output_bad/bench \
          $(UNIT_BUILD)/fdc_fe_fifo_noflag/bench $(UNIT_BUILD)/fdc_drop_unmended/bench \
          $(UNIT_BUILD)/fdc_output_wrap/bench $(UNIT_BUILD)/fdc_fe_fifo_direct/bench $(UNIT_DROP_VECTORS) \
          $(UNIT_BUILD)/fdc_fe_fifo_ungated/bench $(UNIT_BUILD)/fdc_fe_fifo_pointer_address/bench \
          $(UNIT_BUILD)/fdc_fe_fifo_comb_full/bench
	$(UNIT_BUILD)/fdc_drop_unmended/bench +test=drop +vectors=$(UNIT_BUILD)/fdc_drop_tb/drop +verilator+rand+reset+2 \
	    > $(UNIT_BUILD)/fdc_drop_unmended/bench.drop.log 2>&1 || true
	! grep -q "^BENCH PASS" $(UNIT_BUILD)/fdc_drop_unmended/bench.drop.log \
	    || { echo "unit-bad: scalars that skip a dropped block passed"; exit 1; }
	grep -q "^block 3: 128 of 128 words match" $(UNIT_BUILD)/fdc_drop_unmended/bench.drop.log \
	    && grep -q "^block 5: 0 of 128 words match" $(UNIT_BUILD)/fdc_drop_unmended/bench.drop.log \
	    || { echo "unit-bad: scalars that skip a dropped block failed before the drop"; exit 1; }
	@echo "unit-bad: scalars that skip a dropped block failed as they must"
	if $(UNIT_BUILD)/fdc_output_wrap/bench +test=long_stall +blocks=257 +seed=1 +verilator+seed+1 2>&1 \
	    | grep -q "^BENCH PASS"; then echo "unit-bad: a wrapping queue count passed"; exit 1; fi
	@echo "unit-bad: a wrapping queue count failed as it must"
	if $(UNIT_BUILD)/fdc_fe_fifo_direct/bench +test=reset_skew +seed=1 +verilator+seed+1 2>&1 \
	    | grep -q "^BENCH PASS"; then echo "unit-bad: an overflow flag that takes full straight passed"; exit 1; fi
	@echo "unit-bad: an overflow flag that takes full straight failed as it must"
	if $(UNIT_BUILD)/fdc_input_loader_tb/bench +test=r1 +seed=1 2>&1 \
	    | grep -q "^BENCH PASS"; then echo "unit-bad: r1 passed"; exit 1; fi
	@echo "unit-bad: r1 failed as it must"
	if $(UNIT_BUILD)/fdc_output_bad/bench +seed=1 +verilator+seed+1 2>&1 \
	    | grep -q "^BENCH PASS"; then echo "unit-bad: output with a broken skid buffer passed"; exit 1; fi
	@echo "unit-bad: output with a broken skid buffer failed as it must"
	if ! $(UNIT_BUILD)/fdc_fe_fifo_noflag/bench +test=reset_skew +seed=1 +verilator+seed+1 2>&1 \
	    | grep -q "control: the ninth word did not set the flag"; then \
	    echo "unit-bad: FIFO without an overflow flag passed the control"; exit 1; fi
	@echo "unit-bad: FIFO without an overflow flag failed the control as it must"
	$(call fifo_bad_run,ungated,late read reset at 13.0 ns: word [0-9]* taken.*driven while the reset held,a FIFO that writes while its write side is held)
	$(call fifo_bad_run,pointer_address,pointer skew at 13.0 ns: landing word [0-9]* taken with [0-9]* words,a FIFO that writes at the slot of wr_bin)
	$(call fifo_bad_run,comb_full,full skew at 13.0 ns: landing word [0-9]* taken with [0-9]* words,a FIFO with a combinational full flag)

# The reset_write run of a FIFO bench built with one part of the mend undone
# must fail with the given message
define fifo_bad_run
	$(UNIT_BUILD)/fdc_fe_fifo_$(1)/bench +test=reset_write +seed=1 +verilator+seed+1 +verilator+rand+reset+2 \
	    2>&1 | grep -v "Reading\|Writing" > $(UNIT_BUILD)/fdc_fe_fifo_$(1)/reset_write.log
	! grep -q "^BENCH PASS" $(UNIT_BUILD)/fdc_fe_fifo_$(1)/reset_write.log \
	    && grep -q "^ERROR .*: reset_write: $(2)" $(UNIT_BUILD)/fdc_fe_fifo_$(1)/reset_write.log \
	    || { echo "unit-bad: $(3) passed reset_write"; exit 1; }
	@echo "unit-bad: $(3) failed reset_write as it must"
endef

# Output stage whose skid register never takes the popped word
$(UNIT_BUILD)/fdc_output_bad/bench: $(UNIT_DIR)/fdc_output_tb.sv rtl/fdc_output.sv
	mkdir -p $(@D)
	sed 's/skid_word <= head_word;/skid_word <= skid_word;/' rtl/fdc_output.sv > $(@D)/fdc_output.sv
	! cmp -s rtl/fdc_output.sv $(@D)/fdc_output.sv
	verilator $(UNIT_FLAGS) --top-module fdc_output_tb -Mdir $(@D) -o bench $< $(@D)/fdc_output.sv > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

# Front-end FIFO whose overflow flag never sets
$(UNIT_BUILD)/fdc_fe_fifo_noflag/bench: $(UNIT_DIR)/fdc_fe_fifo_tb.sv rtl/fdc_fe_fifo.sv
	mkdir -p $(@D)
	sed "s/overflow_fe <= 1'b1;/overflow_fe <= 1'b0;/" rtl/fdc_fe_fifo.sv > $(@D)/fdc_fe_fifo.sv
	! cmp -s rtl/fdc_fe_fifo.sv $(@D)/fdc_fe_fifo.sv
	verilator $(UNIT_FLAGS) --top-module fdc_fe_fifo_tb -Mdir $(@D) -o bench $< $(@D)/fdc_fe_fifo.sv \
	    rtl/fdc_sync.sv rtl/fdc_rst_sync.sv > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

# Block scalars that a dropped block does not advance
$(UNIT_BUILD)/fdc_drop_unmended/bench: $(UNIT_DIR)/fdc_drop_tb.sv $(UNIT_DROP_RTL) tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv
	mkdir -p $(@D)
	sed 's/if (blk_start || blk_drop) begin/if (blk_start) begin/' rtl/fdc_coef.sv > $(@D)/fdc_coef.sv
	! cmp -s rtl/fdc_coef.sv $(@D)/fdc_coef.sv
	verilator $(UNIT_FLAGS) --top-module fdc_drop_tb -Mdir $(@D) -o bench $< \
	    $(patsubst rtl/fdc_coef.sv,$(@D)/fdc_coef.sv,$(UNIT_fdc_drop_tb)) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

# Queue count that wraps past 255 waiting blocks
$(UNIT_BUILD)/fdc_output_wrap/bench: $(UNIT_DIR)/fdc_output_tb.sv rtl/fdc_output.sv
	mkdir -p $(@D)
	sed "s/assign queue_limit = .*;/assign queue_limit = 1'b0;/" rtl/fdc_output.sv > $(@D)/fdc_output.sv
	! cmp -s rtl/fdc_output.sv $(@D)/fdc_output.sv
	verilator $(UNIT_FLAGS) --top-module fdc_output_tb -Mdir $(@D) -o bench $< $(@D)/fdc_output.sv > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

# Overflow flag that samples the full compare of the write side directly
$(UNIT_BUILD)/fdc_fe_fifo_direct/bench: $(UNIT_DIR)/fdc_fe_fifo_tb.sv rtl/fdc_fe_fifo.sv
	mkdir -p $(@D)
	sed 's/end else if (discard) begin/end else if (fe_valid \& full) begin/' rtl/fdc_fe_fifo.sv > $(@D)/fdc_fe_fifo.sv
	! cmp -s rtl/fdc_fe_fifo.sv $(@D)/fdc_fe_fifo.sv
	verilator $(UNIT_FLAGS) --top-module fdc_fe_fifo_tb -Mdir $(@D) -o bench $< $(@D)/fdc_fe_fifo.sv \
	    rtl/fdc_sync.sv rtl/fdc_rst_sync.sv > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

# Front-end FIFO with one part of the write side's reset mend undone: the
# write enable without the reset term, the slot address from wr_bin, and a
# combinational full flag
$(UNIT_BUILD)/fdc_fe_fifo_ungated/bench: $(UNIT_DIR)/fdc_fe_fifo_tb.sv rtl/fdc_fe_fifo.sv
	mkdir -p $(@D)
	sed 's/assign write_en = push & write_rst_n;/assign write_en = push;/' rtl/fdc_fe_fifo.sv > $(@D)/fdc_fe_fifo.sv
	! cmp -s rtl/fdc_fe_fifo.sv $(@D)/fdc_fe_fifo.sv
	verilator $(UNIT_FLAGS) --top-module fdc_fe_fifo_tb -Mdir $(@D) -o bench $< $(@D)/fdc_fe_fifo.sv \
	    rtl/fdc_sync.sv rtl/fdc_rst_sync.sv > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

$(UNIT_BUILD)/fdc_fe_fifo_pointer_address/bench: $(UNIT_DIR)/fdc_fe_fifo_tb.sv rtl/fdc_fe_fifo.sv
	mkdir -p $(@D)
	sed 's/entry\[wr_addr\] <= fe_data;/entry[wr_bin[2:0]] <= fe_data;/' rtl/fdc_fe_fifo.sv > $(@D)/fdc_fe_fifo.sv
	! cmp -s rtl/fdc_fe_fifo.sv $(@D)/fdc_fe_fifo.sv
	verilator $(UNIT_FLAGS) --top-module fdc_fe_fifo_tb -Mdir $(@D) -o bench $< $(@D)/fdc_fe_fifo.sv \
	    rtl/fdc_sync.sv rtl/fdc_rst_sync.sv > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

$(UNIT_BUILD)/fdc_fe_fifo_comb_full/bench: $(UNIT_DIR)/fdc_fe_fifo_tb.sv rtl/fdc_fe_fifo.sv
	mkdir -p $(@D)
	sed -e "/^ *full *<= 1'b0;/d" -e '/^ *full <= (wr_gray_after == /d' \
	    -e 's/^  assign write_en = push & write_rst_n;/  assign full = (wr_gray == {~rd_gray_fe[3:2], rd_gray_fe[1:0]});\n&/' \
	    rtl/fdc_fe_fifo.sv > $(@D)/fdc_fe_fifo.sv
	! cmp -s rtl/fdc_fe_fifo.sv $(@D)/fdc_fe_fifo.sv
	! grep -q "full *<=" $(@D)/fdc_fe_fifo.sv && grep -q "^  assign full = " $(@D)/fdc_fe_fifo.sv
	verilator $(UNIT_FLAGS) --top-module fdc_fe_fifo_tb -Mdir $(@D) -o bench $< $(@D)/fdc_fe_fifo.sv \
	    rtl/fdc_sync.sv rtl/fdc_rst_sync.sv > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }
