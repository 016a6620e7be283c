# ===================================================================
# tools.mk : commands of the synthesis, layout and equivalence tools
# ===================================================================

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

THREADS ?= 8

# ===================================================================
# Synthesis
# ===================================================================
SYNTH_RUN = gatesyn tools/synth.tcl

# A constraint that synthesis could not apply is only a warning there, so
# the log is searched for it.
SYNTH_LOG_CHECK = ! grep -H "SDC-002"

# ===================================================================
# Layout
# ===================================================================
# OpenROAD scripts; laypnr takes them as they are.
LAYOUT_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)

# ===================================================================
# Gate-level simulation
# ===================================================================
# Four-state runs of a netlist with the kit's functional cell models. A
# flop's model switches one time unit after its clock edge while clock
# buffers switch at once, so a netlist with a built clock tree runs
# without races. The run exits 1 on $error or $fatal.
UNIT_DELAY := \#1
NETLIST_SIM = poppy sim -DFUNCTIONAL -DUNIT_DELAY=$(UNIT_DELAY) --timescale 1ns/1ps

# ===================================================================
# Equivalence
# ===================================================================
SRAM_LIB_FILE = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SLOW_LIB_FILE = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# $(1) folder (a real path, not through a link), $(2) RTL files,
# $(3) netlist with the scan outputs removed, $(4) synthesis stages
# The netlist drives scan_out from the chains while the RTL ties it low, so
# both lose the port. scan_en is held low, and with two clocks the rule on
# control pulses is off, so crossings and glitches are left unchecked.
define equivalence_setup
	rm -rf $(1)/in && mkdir -p $(1)/in
	gatesyn ref --top fdc --lib $(SLOW_LIB_FILE) --lib $(SRAM_LIB_FILE) \
	    --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(2)
	cp $(3) $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	printf '%s\n' \
	    'input_paths: [in/ref.v, in/net.v]' \
	    'verilog_design1_top: fdc' \
	    'verilog_design2_top: fdc' \
	    'liberty_files: [$(SLOW_LIB_FILE), $(SRAM_LIB_FILE)]' \
	    'mode: replace' \
	    'golden_x: free' \
	    'coarse_cells: true' \
	    'clock: [clk_core, clk_fe]' \
	    'constants: {scan_en: 0}' \
	    'control_rule: off' \
	    'hints: [in/stages]' \
	    'report_json: report.json' \
	    'log_file: equivalence.log' \
	    'threads: $(THREADS)' \
	    'budget_wall_s: 3600' > $(1)/job.yaml
endef

# Run in the job's folder; only exit 0 is a pass
EQUIV_CHECK = eqcheck --config job.yaml

# Two netlists compared register by register, with registers paired by
# name, so that the points that differ name the registers whose next
# state changed. Every difference is listed.
#   $(1) folder (a real path), $(2) golden netlist, $(3) revised netlist
define netlist_comparison_setup
	rm -rf $(1)/in && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/revised.v
	printf '%s\n' \
	    'input_paths: [in/golden.v, in/revised.v]' \
	    'verilog_design1_top: fdc' \
	    'verilog_design2_top: fdc' \
	    'liberty_files: [$(SLOW_LIB_FILE), $(SRAM_LIB_FILE)]' \
	    'mode: strict' \
	    'registers: paired' \
	    'clock: [clk_core, clk_fe]' \
	    'control_rule: off' \
	    'max_reported_differences: 100000' \
	    'report_json: report.json' \
	    'log_file: equivalence.log' \
	    'threads: $(THREADS)' \
	    'budget_wall_s: 1800' > $(1)/job.yaml
endef

# The comparison's report: differing points under diagnosis.failing, each
# with the golden register's name before a colon
EQUIV_REPORT = report.json

# ===================================================================
# Tools present
# ===================================================================
.PHONY: tools-present
tools-present:
	@for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

endif
