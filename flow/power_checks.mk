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

# Workload of the macro selects, as sign-off's power run has it
POWER_LIMITS   ?= signoff/fdc.limits.toml
POWER_CASE     ?= workload
POWER_PLUSARGS ?= +test=workload +seed=1 +period_ns=$(BASE_PERIOD)

POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) \
    --netlist $(POWER_NETLIST) --def $(ROUTED_DEF) --slow-lib $(POWER_SLOW_LIB) \
    --sram-lib $(POWER_SRAM_LIB) --limits $(POWER_LIMITS) --selects $(POWER_SELECTS)

# CPUs of the workload simulations
SIM_CPUS ?= 0-3

.PHONY: power-breakdown power-breakdown-bad register-power register-power-bad gate-duty gate-duty-bad \
    clock-inventory clock-inventory-bad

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
$(POWER_SELECTS): $(SELECT_SOURCES) tests/cases/$(POWER_CASE)/stim.hex tests/cases/$(POWER_CASE)/expect.hex
	mkdir -p $(@D)
	taskset -c $(SIM_CPUS) $(NETLIST_SIM) $(addprefix -I,$(RTL_INC)) $(SELECT_SOURCES) --top fdc_tb \
	    $(POWER_PLUSARGS) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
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

# ===================================================================
# Register power
# ===================================================================
# One row per RTL register of the routed layout, with its clock and
# sign-off's power. The report can be written outside the build.
REGISTER_POWER_RPT ?= $(POWER_DIR)/register_power.rpt
REGISTER_BAD        = $(dir $(REGISTER_POWER_RPT))register_power_bad
REGISTER_POWER      = $(PYTHON) scripts/register_power.py --signoff $(POWER_SIGNOFF) \
    --netlist $(POWER_NETLIST) --lib $(POWER_SLOW_LIB)

register-power:
	mkdir -p $(dir $(REGISTER_POWER_RPT))
	$(REGISTER_POWER) > $(REGISTER_POWER_RPT).new || { rm -f $(REGISTER_POWER_RPT).new; exit 1; }
	mv $(REGISTER_POWER_RPT).new $(REGISTER_POWER_RPT)
	sed -n '/^2 Totals/,$$p' $(REGISTER_POWER_RPT)

# The report must fail on a power table with a checksum bit's row cut
# short and a bank write data bit's row removed.
register-power-bad:
	rm -rf $(REGISTER_BAD) && mkdir -p $(REGISTER_BAD)
	awk -F'\t' -v OFS='\t' 'index($$1, "u_parser.checksum[0]$$") == 1 { NF = 5 } \
	    index($$1, "u_bank0.wr_data_q[0]$$") == 1 { next } { print }' \
	    $(POWER_SIGNOFF)/power/instances.tsv > $(REGISTER_BAD)/rows.tsv
	if $(REGISTER_POWER) --instances $(REGISTER_BAD)/rows.tsv > $(REGISTER_BAD)/rows.rpt 2> $(REGISTER_BAD)/rows.err; then \
	    echo "register-power passed a table with a broken row and a register missing"; exit 1; fi
	cat $(REGISTER_BAD)/rows.err
	grep -q 'unparsed row' $(REGISTER_BAD)/rows.err
	grep -q 'u_bank0.wr_data_q\[0\].*without a power row' $(REGISTER_BAD)/rows.err
	@echo "register-power-bad: the table failed as it must"

# ===================================================================
# Clock gate duty
# ===================================================================
# Every fdc_cg instance announces itself at the start of the run and
# prints its counts at the end, so a gate without counts shows.
GATE_DUTY     = $(POWER_DIR)/gate_duty.log
DUTY_BAD      = $(POWER_DIR)/gate_duty_bad
DUTY_SOURCES  = $(filter-out tests/power/fdc_sram_select_monitor.sv,$(SELECT_SOURCES)) \
                tests/power/fdc_gate_duty_monitor.sv
DUTY_CHECK    = awk '$$1 == "BENCH" && $$2 == "PASS" { passed = 1 } \
    $$1 == "DUTY_GATE" { gates[$$2] = 1; count++ } $$1 == "DUTY" { lines[$$2] = 1 } \
    END { for (gate in gates) if (!(gate in lines)) { print "gate-duty: no duty line for " gate; failed = 1 } \
          if (!passed) { print "gate-duty: the run did not end with BENCH PASS"; failed = 1 } \
          if (!count) { print "gate-duty: no clock gate announced itself"; failed = 1 } \
          exit failed }'

$(GATE_DUTY): UNIT_DELAY :=
$(GATE_DUTY): $(DUTY_SOURCES) tests/cases/workload/stim.hex tests/cases/workload/expect.hex
	mkdir -p $(@D)
	taskset -c $(SIM_CPUS) $(NETLIST_SIM) $(addprefix -I,$(RTL_INC)) $(DUTY_SOURCES) --top fdc_tb \
	    +test=workload +seed=1 +period_ns=$(BASE_PERIOD) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	$(DUTY_CHECK) $@.run || { tail -20 $@.run; exit 1; }
	mv $@.run $@

gate-duty: $(GATE_DUTY)
	grep '^DUTY ' $(GATE_DUTY)

# The check must fail on the log with the line of one bank's gate removed
gate-duty-bad: $(GATE_DUTY)
	rm -rf $(DUTY_BAD) && mkdir -p $(DUTY_BAD)
	grep -v '^DUTY [^ ]*\.u_bank0\.u_cg_port ' $(GATE_DUTY) > $(DUTY_BAD)/line.log
	! cmp -s $(GATE_DUTY) $(DUTY_BAD)/line.log
	if $(DUTY_CHECK) $(DUTY_BAD)/line.log > $(DUTY_BAD)/line.err; then \
	    echo "gate-duty passed a log without a gate's line"; exit 1; fi
	cat $(DUTY_BAD)/line.err
	grep -q 'no duty line for [^ ]*\.u_bank0\.u_cg_port$$' $(DUTY_BAD)/line.err
	@echo "gate-duty-bad: the log failed as it must"

# ===================================================================
# Clock gate inventory
# ===================================================================
# Registers and their power come from a layout without the gates under
# study (CLOCK_BASE_REPORT, written by register-power; the committed one
# is of the layout of release 2.0's first commit, run 024), the gates and
# their tap copies from the gated layout, and the enable duty from the
# RTL workload. Registers that the RTL added since take their power from
# the gated layout's own report (run 041's). The gated layout's own power
# run is optional.
CLOCK_BASE_REPORT ?= runs/024-register-power.txt
CLOCK_ADDED_REPORT ?= runs/041-register-power.txt
GATED_NETLIST     ?= $(POWER_NETLIST)
GATED_SIGNOFF     ?= $(POWER_SIGNOFF)
CLOCK_INVENTORY_RPT = $(POWER_DIR)/clock_inventory.rpt
INVENTORY_BAD       = $(POWER_DIR)/clock_inventory_bad
CLOCK_INVENTORY     = $(PYTHON) scripts/clock_inventory.py --design $(DESIGN_JSON) --lib $(POWER_SLOW_LIB) \
    --gated-netlist $(GATED_NETLIST) $(if $(GATED_SIGNOFF),--gated-signoff $(GATED_SIGNOFF))

# A failed inventory is kept as .failed for reading.
clock-inventory: $(GATE_DUTY)
	rm -f $(CLOCK_INVENTORY_RPT) $(CLOCK_INVENTORY_RPT).failed
	$(CLOCK_INVENTORY) --registers $(CLOCK_BASE_REPORT) --added $(CLOCK_ADDED_REPORT) --duty $(GATE_DUTY) > $(CLOCK_INVENTORY_RPT).new \
	    || { mv $(CLOCK_INVENTORY_RPT).new $(CLOCK_INVENTORY_RPT).failed; exit 1; }
	mv $(CLOCK_INVENTORY_RPT).new $(CLOCK_INVENTORY_RPT)
	cat $(CLOCK_INVENTORY_RPT)

# The inventory must fail on register reports without the checksum,
# which the gated netlist holds, and on a duty log without the line of
# one bank's gate.
clock-inventory-bad: $(GATE_DUTY)
	rm -rf $(INVENTORY_BAD) && mkdir -p $(INVENTORY_BAD)
	awk '$$2 == "u_parser.checksum" { next } { print }' $(CLOCK_BASE_REPORT) > $(INVENTORY_BAD)/registers.rpt
	awk '$$2 == "u_parser.checksum" { next } { print }' $(CLOCK_ADDED_REPORT) > $(INVENTORY_BAD)/added.rpt
	! cmp -s $(CLOCK_BASE_REPORT) $(INVENTORY_BAD)/registers.rpt
	! cmp -s $(CLOCK_ADDED_REPORT) $(INVENTORY_BAD)/added.rpt
	if $(CLOCK_INVENTORY) --registers $(INVENTORY_BAD)/registers.rpt --added $(INVENTORY_BAD)/added.rpt --duty $(GATE_DUTY) \
	    > $(INVENTORY_BAD)/registers.out 2> $(INVENTORY_BAD)/registers.err; then \
	    echo "clock-inventory passed a register report without a register of the gated netlist"; exit 1; fi
	cat $(INVENTORY_BAD)/registers.err
	grep -q 'u_parser.checksum.*no power row' $(INVENTORY_BAD)/registers.err
	grep -v '^DUTY [^ ]*\.u_bank0\.u_cg_port ' $(GATE_DUTY) > $(INVENTORY_BAD)/duty.log
	! cmp -s $(GATE_DUTY) $(INVENTORY_BAD)/duty.log
	if $(CLOCK_INVENTORY) --registers $(CLOCK_BASE_REPORT) --added $(CLOCK_ADDED_REPORT) --duty $(INVENTORY_BAD)/duty.log \
	    > $(INVENTORY_BAD)/duty.out 2> $(INVENTORY_BAD)/duty.err; then \
	    echo "clock-inventory passed a duty log without a gate's line"; exit 1; fi
	cat $(INVENTORY_BAD)/duty.err
	grep -q 'u_bank0.u_cg_port.*no duty line' $(INVENTORY_BAD)/duty.err
	! grep -q 'no power row' $(INVENTORY_BAD)/duty.err
	@echo "clock-inventory-bad: both inputs failed as they must"

# ===================================================================
# Workload at the 100 MHz grade's rate
# ===================================================================
# The locked bench on the 2.5 Msps case at 10.0 ns, every word compared,
# and the block cycles held to 5,120. At 13.0 ns the same stream
# outruns the core, which the bad run must show.
FAST_BENCH_SOURCES = $(RTL_FILES) tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/fdc_tb.sv
FAST_BENCH_DIR     = $(FDC_BUILD)/bench_fast
FAST_BENCH_RUN     = taskset -c $(SIM_CPUS) $(NETLIST_SIM) $(addprefix -I,$(RTL_INC)) \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(FAST_BENCH_SOURCES) --top fdc_tb +test=workload +case=workload_fast +seed=1
FAST_BLOCK_CHECK = awk '$$1 == "BENCH" && $$2 == "PASS" { passed = 1 } $$1 == "FIGURE" && $$2 == "block_cycles" { cycles = $$3 } \
    END { if (!passed) { print "bench-fast: no BENCH PASS"; exit 1 } \
          if (cycles == "") { print "bench-fast: no block_cycles figure"; exit 1 } \
          if (cycles > 5120) { print "bench-fast: " cycles " block cycles, limit 5120"; exit 1 } \
          print "bench-fast: BENCH PASS, " cycles " block cycles at 2.5 Msps" }'

.PHONY: bench-fast bench-fast-bad

bench-fast: UNIT_DELAY :=
bench-fast: $(FAST_BENCH_SOURCES) tests/cases/workload_fast/stim.hex tests/cases/workload_fast/expect.hex
	mkdir -p $(FAST_BENCH_DIR)
	$(FAST_BENCH_RUN) +period_ns=$(FAST_PERIOD) > $(FAST_BENCH_DIR)/run.log 2>&1 || { tail -20 $(FAST_BENCH_DIR)/run.log; exit 1; }
	$(FAST_BLOCK_CHECK) $(FAST_BENCH_DIR)/run.log

bench-fast-bad: UNIT_DELAY :=
bench-fast-bad: $(FAST_BENCH_SOURCES) tests/cases/workload_fast/stim.hex tests/cases/workload_fast/expect.hex
	mkdir -p $(FAST_BENCH_DIR)
	$(FAST_BENCH_RUN) +period_ns=$(BASE_PERIOD) > $(FAST_BENCH_DIR)/bad.log 2>&1 || true
	if $(FAST_BLOCK_CHECK) $(FAST_BENCH_DIR)/bad.log; then echo "bench-fast passed the 2.5 Msps stream at 13.0 ns"; exit 1; fi
	grep -m 3 'BENCH FAIL\|block_cycles' $(FAST_BENCH_DIR)/bad.log

# The case reset_both_late (reset_both as first written) cuts its fourth
# block by a core reset that follows the block's last sample word by
# 41.65 us: 3,205 core cycles at 13.0 ns, but 4,165 at 10.0 ns, after the
# block has ended. Its twin reset_both_fast has the same stream at
# 2.5 Msps, where the reset comes 3,206 cycles after that word at 10.0 ns.
# The locked bench runs both with run 10's plusargs: every word compared,
# the cut block's words abandoned at the reset, and the block cycles held
# to 5,120. Each has a bad run at the other grade. At 13.0 ns the fast
# stream outruns the core, and at 10.0 ns the late case's block ends
# before its reset, so the bench stops on a dm_last that no marked sample
# word announced.
FAST_RESET_RUN = taskset -c $(SIM_CPUS) $(NETLIST_SIM) $(addprefix -I,$(RTL_INC)) \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(FAST_BENCH_SOURCES) --top fdc_tb +test=reset_both +case=reset_both_fast +reset_ns=125 +reset_delay=5 +seed=10
FAST_RESET_CHECK = awk '$$1 == "BENCH" && $$2 == "PASS" { passed = 1 } $$1 == "block_cycles" && $$2 == "max" && $$5 > 0 { cycles = $$3 } \
    /^core reset: [0-9]+ expected words abandoned/ && $$3 > 0 { cut = $$3 } \
    END { if (!passed) { print "bench-fast-reset: no BENCH PASS"; exit 1 } \
          if (cycles == "") { print "bench-fast-reset: no block_cycles line"; exit 1 } \
          if (cycles > 5120) { print "bench-fast-reset: " cycles " block cycles, limit 5120"; exit 1 } \
          if (cut == "") { print "bench-fast-reset: no block cut by the core reset"; exit 1 } \
          print "bench-fast-reset: BENCH PASS, " cut " words of the cut block abandoned, " cycles " block cycles at 2.5 Msps" }'

.PHONY: bench-fast-reset bench-fast-reset-bad

bench-fast-reset: UNIT_DELAY :=
bench-fast-reset: $(FAST_BENCH_SOURCES) tests/cases/reset_both_fast/stim.hex tests/cases/reset_both_fast/expect.hex
	mkdir -p $(FAST_BENCH_DIR)
	$(FAST_RESET_RUN) +period_ns=$(FAST_PERIOD) > $(FAST_BENCH_DIR)/reset.log 2>&1 || { tail -20 $(FAST_BENCH_DIR)/reset.log; exit 1; }
	$(FAST_RESET_CHECK) $(FAST_BENCH_DIR)/reset.log

bench-fast-reset-bad: UNIT_DELAY :=
bench-fast-reset-bad: $(FAST_BENCH_SOURCES) tests/cases/reset_both_fast/stim.hex tests/cases/reset_both_fast/expect.hex
	mkdir -p $(FAST_BENCH_DIR)
	$(FAST_RESET_RUN) +period_ns=$(BASE_PERIOD) > $(FAST_BENCH_DIR)/reset_bad.log 2>&1 || true
	if $(FAST_RESET_CHECK) $(FAST_BENCH_DIR)/reset_bad.log; then echo "bench-fast-reset passed the 2.5 Msps stream at 13.0 ns"; exit 1; fi
	grep -m 3 'BENCH FAIL\|block_cycles' $(FAST_BENCH_DIR)/reset_bad.log

LATE_RESET_RUN = taskset -c $(SIM_CPUS) $(NETLIST_SIM) $(addprefix -I,$(RTL_INC)) \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(FAST_BENCH_SOURCES) --top fdc_tb +test=reset_both +case=reset_both_late +reset_ns=125 +reset_delay=5 +seed=10
LATE_RESET_CHECK = $(subst bench-fast-reset,bench-late-reset,$(subst at 2.5 Msps,at 1.92 Msps,$(FAST_RESET_CHECK)))

.PHONY: bench-late-reset bench-late-reset-bad

bench-late-reset: UNIT_DELAY :=
bench-late-reset: $(FAST_BENCH_SOURCES) tests/cases/reset_both_late/stim.hex tests/cases/reset_both_late/expect.hex
	mkdir -p $(FAST_BENCH_DIR)
	$(LATE_RESET_RUN) +period_ns=$(BASE_PERIOD) > $(FAST_BENCH_DIR)/late.log 2>&1 || { tail -20 $(FAST_BENCH_DIR)/late.log; exit 1; }
	$(LATE_RESET_CHECK) $(FAST_BENCH_DIR)/late.log

bench-late-reset-bad: UNIT_DELAY :=
bench-late-reset-bad: $(FAST_BENCH_SOURCES) tests/cases/reset_both_late/stim.hex tests/cases/reset_both_late/expect.hex
	mkdir -p $(FAST_BENCH_DIR)
	$(LATE_RESET_RUN) +period_ns=$(FAST_PERIOD) > $(FAST_BENCH_DIR)/late_bad.log 2>&1 || true
	if $(LATE_RESET_CHECK) $(FAST_BENCH_DIR)/late_bad.log; then echo "bench-late-reset passed the late case at 10.0 ns"; exit 1; fi
	grep -q 'BENCH FAIL.*dm_last of a block with no marked 128th sample word' $(FAST_BENCH_DIR)/late_bad.log
	grep -m 3 'BENCH FAIL\|block_cycles' $(FAST_BENCH_DIR)/late_bad.log

# The case back_to_back starts its sixth block in the first idle cycle of
# the block schedule, 3,957 core cycles after the fifth block's start, at
# 10.0 ns with +seed=9, whose clk_fe phase rounds the block's 3,956.25
# cycles up. A schedule one cycle longer drops the block. The loader whose
# step register ignores load_start (mutant 91 of the sign-off draw) issues
# slot 0 twice and ends one cycle late, so the bad run on a copy of the
# RTL with that edit must fail on st_block_drop.
EDGE_BENCH_ARGS = +test=workload +case=back_to_back +seed=9
EDGE_BENCH_RUN  = taskset -c $(SIM_CPUS) $(NETLIST_SIM) \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
EDGE_BAD_DIR    = $(FAST_BENCH_DIR)/load_start_bad
EDGE_CHECK = awk '$$1 == "BENCH" && $$2 == "PASS" { passed = 1 } $$1 == "BENCH" && $$2 == "FAIL" { failed = 1 } \
    $$2 == "words" && $$3 == "in" && $$6 == "received" { blocks = $$4 } \
    END { if (!passed || failed) { print "bench-load-start: no BENCH PASS"; exit 1 } \
          if (blocks != 8) { print "bench-load-start: " blocks + 0 " blocks received, 8 expected"; exit 1 } \
          print "bench-load-start: BENCH PASS, all 8 blocks received" }'

.PHONY: bench-load-start bench-load-start-bad

bench-load-start: UNIT_DELAY :=
bench-load-start: $(FAST_BENCH_SOURCES) tests/cases/back_to_back/stim.hex tests/cases/back_to_back/expect.hex
	mkdir -p $(FAST_BENCH_DIR)
	$(EDGE_BENCH_RUN) $(addprefix -I,$(RTL_INC)) $(FAST_BENCH_SOURCES) --top fdc_tb $(EDGE_BENCH_ARGS) \
	    +period_ns=$(FAST_PERIOD) > $(FAST_BENCH_DIR)/load_start.log 2>&1 || { tail -20 $(FAST_BENCH_DIR)/load_start.log; exit 1; }
	$(EDGE_CHECK) $(FAST_BENCH_DIR)/load_start.log

bench-load-start-bad: UNIT_DELAY :=
bench-load-start-bad: $(FAST_BENCH_SOURCES) tests/cases/back_to_back/stim.hex tests/cases/back_to_back/expect.hex
	rm -rf $(EDGE_BAD_DIR) && mkdir -p $(EDGE_BAD_DIR)
	cp -r rtl $(EDGE_BAD_DIR)/rtl
	perl -pi -e "s/^(\s*step\s*<= )9'd1;/\$${1}reading ? step + 9'd1 : step;/" $(EDGE_BAD_DIR)/rtl/fdc_loader.sv
	test "$$(grep -c "step       <= reading ? step + 9'd1 : step;" $(EDGE_BAD_DIR)/rtl/fdc_loader.sv)" = 1
	$(EDGE_BENCH_RUN) -I$(EDGE_BAD_DIR)/rtl $(addprefix $(EDGE_BAD_DIR)/,$(RTL_FILES)) \
	    tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/fdc_tb.sv --top fdc_tb $(EDGE_BENCH_ARGS) \
	    +period_ns=$(FAST_PERIOD) > $(EDGE_BAD_DIR)/run.log 2>&1 || true
	if $(EDGE_CHECK) $(EDGE_BAD_DIR)/run.log; then echo "bench-load-start passed with the loader's step fault"; exit 1; fi
	grep -q 'BENCH FAIL.*status flags 0001 set where only 0000 may be' $(EDGE_BAD_DIR)/run.log
	grep -m 3 'BENCH FAIL' $(EDGE_BAD_DIR)/run.log
