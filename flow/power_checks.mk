# ===================================================================
# power_checks.mk : sign-off power of fdc by cause
# ===================================================================

POWER_SIGNOFF  ?= build/signoff/fdc
POWER_NETLIST  ?= $(patsubst %.def,%.v,$(ROUTED_DEF))
POWER_DIR       = $(FDC_BUILD)/check
POWER_SELECTS   = $(POWER_DIR)/sram_selects.log
POWER_SLOW_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
POWER_SRAM_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
POWER_BAD       = $(POWER_DIR)/power_bad

POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) \
    --netlist $(POWER_NETLIST) --def $(ROUTED_DEF) --slow-lib $(POWER_SLOW_LIB) \
    --sram-lib $(POWER_SRAM_LIB) --limits signoff/fdc.limits.toml --selects $(POWER_SELECTS)

.PHONY: power-breakdown power-breakdown-bad

# ===================================================================
# Macro selects of the workload
# ===================================================================
SELECT_SOURCES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                 $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                 tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(RTL_FILES) tb/fdc_tb.sv \
                 tests/power/fdc_sram_select_monitor.sv

# The RTL's flops switch at the clock edge, so the kit's clock gate model
# runs without its unit delay, as in sign-off's RTL runs.
$(POWER_SELECTS): UNIT_DELAY :=
$(POWER_SELECTS): $(SELECT_SOURCES) tests/cases/workload/stim.hex tests/cases/workload/expect.hex
	mkdir -p $(@D)
	taskset -c 0-3 $(NETLIST_SIM) $(addprefix -I,$(RTL_INC)) $(SELECT_SOURCES) --top fdc_tb \
	    +test=workload +seed=1 +period_ns=$(CORE_PERIOD) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	grep -q '^BENCH PASS' $@.run || { tail -20 $@.run; exit 1; }
	mv $@.run $@

# ===================================================================
# Breakdown
# ===================================================================
# Reads the routed layout and sign-off's power run as they stand, so
# that no layout stage is rebuilt under them.
power-breakdown: $(POWER_SELECTS)
	$(POWER_BREAKDOWN) > $(POWER_DIR)/power_breakdown.rpt || { cat $(POWER_DIR)/power_breakdown.rpt; exit 1; }
	cat $(POWER_DIR)/power_breakdown.rpt

# The check must fail on a power table with one row cut short and the
# first SRAM row removed. It must also fail on one whose rows are whole
# but hold 0.2 mW more than sign-off's power_mw, on the sum alone.
power-breakdown-bad: $(POWER_SELECTS)
	mkdir -p $(POWER_BAD)
	awk -F'\t' -v OFS='\t' 'NR == 3 { NF = 5 } $$2 ~ /sram/ && !cut { cut = 1; next } { print }' \
	    $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/rows.tsv
	if $(POWER_BREAKDOWN) --instances $(POWER_BAD)/rows.tsv > $(POWER_BAD)/rows.rpt 2> $(POWER_BAD)/rows.err; then \
	    echo "power-breakdown passed a table with a broken row and an SRAM missing"; exit 1; fi
	cat $(POWER_BAD)/rows.err
	grep -q 'unparsed row' $(POWER_BAD)/rows.err
	grep -q 'no row in' $(POWER_BAD)/rows.err
	grep -q "sign-off's power_mw" $(POWER_BAD)/rows.err
	awk -F'\t' -v OFS='\t' -v OFMT='%.17g' -v CONVFMT='%.17g' \
	    'NR > 1 && $$2 ~ /sdfxtp/ && !raised { $$4 += 2e-4; $$6 += 2e-4; raised = 1 } { print }' \
	    $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/sum.tsv
	if $(POWER_BREAKDOWN) --instances $(POWER_BAD)/sum.tsv > $(POWER_BAD)/sum.rpt 2> $(POWER_BAD)/sum.err; then \
	    echo "power-breakdown passed a table 0.2 mW over sign-off's power_mw"; exit 1; fi
	cat $(POWER_BAD)/sum.err
	grep -q "sign-off's power_mw" $(POWER_BAD)/sum.err
	! grep -q 'unparsed row\|no row in\|not the sum' $(POWER_BAD)/sum.err
	@echo "power-breakdown-bad: both tables failed as they must"
