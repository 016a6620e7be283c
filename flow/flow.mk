# ===================================================================
# flow.mk : synthesis, floorplan, placement and checks of fdc
# ===================================================================

include tools/tools.mk

PYTHON      ?= python3
PYTHON_EXE  ?= $(PYTHON)
SIGNOFF     ?= signoff
DESIGN_JSON ?= design.json
# The one layout closes at the 100 MHz grade's period and is signed off
# at 13.0, 12.5 (after the ECO rounds) and 10.0 ns.
CORE_PERIOD ?= 10.0
BASE_PERIOD  = 13.0
FAST_PERIOD  = 10.0
SETUP_REPAIR ?= 1
FDC_BUILD   ?= build/fdc
FDC_SDC     := flow/constraints/fdc.sdc
SRAM_LEF     = $(FDC_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INC     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)
RTL_HEADERS := $(foreach dir,$(RTL_INC),$(wildcard $(dir)/*.svh $(dir)/*.vh))

SYNTH_NETLIST = $(FDC_BUILD)/synth/fdc.v
SYNC_LIST     = $(FDC_BUILD)/synchronizers.txt
FLOORPLAN_DB  = $(FDC_BUILD)/floorplan/fdc.odb
PLACED_DB     = $(FDC_BUILD)/place/fdc.odb
PLACED_DEF    = $(FDC_BUILD)/place/fdc.def
CTS_DB        = $(FDC_BUILD)/cts/fdc.odb
ROUTED_DB     = $(FDC_BUILD)/route/fdc.odb
ROUTED_DEF    = $(FDC_BUILD)/route/fdc.def
FINAL_GDS     = $(FDC_BUILD)/gds/fdc.gds

# Stage scripts; the square derivative gives its own (flow/sq.mk)
FLOORPLAN_TCL  ?= flow/floorplan.tcl
PDN_TCL        ?= flow/pdn.tcl
PLACE_TCL      ?= flow/place.tcl
CLOCK_TREE_TCL ?= flow/clock_tree.tcl
CTS_TCL        ?= flow/cts.tcl
ROUTE_TCL      ?= flow/route.tcl
ROUTE_EXTRA    ?=
LAYOUT_EXTRA   ?=

FDC_SYNC_LIST = $(SYNC_LIST)
FDC_SETUP_REPAIR = $(SETUP_REPAIR)
export FDC_BUILD FDC_SDC CORE_PERIOD FDC_SYNC_LIST FDC_SETUP_REPAIR

.PHONY: synth floorplan place cts route gds equiv-routed equiv-routed-bad check-floorplan check-floorplan-bad equiv equiv-bad ir-estimate ir-estimate-bad layout-image route-image FORCE

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place:     $(PLACED_DB)
cts:       $(CTS_DB)
route:     $(ROUTED_DB)
gds:       $(FINAL_GDS)

# ===================================================================
# Stage keys
# ===================================================================
# A stage reruns when the contents of its inputs or its settings change,
# whatever the files' dates. Each key holds a hash of them and is
# rewritten only when that hash changes.
define stage_key
$(FDC_BUILD)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

$(eval $(call stage_key,synth,$(DESIGN_JSON) $(RTL_FILES) $(RTL_HEADERS) tools/synth.tcl $(FDC_SDC) scripts/unit_cells.py,period $(CORE_PERIOD)))
$(eval $(call stage_key,floorplan,$(SYNTH_NETLIST) flow/setup.tcl flow/parasitics.tcl $(FLOORPLAN_TCL) flow/scan.tcl $(PDN_TCL) $(LAYOUT_EXTRA) $(FDC_SDC),period $(CORE_PERIOD)))
$(eval $(call stage_key,place,$(FLOORPLAN_DB) $(SYNC_LIST) flow/setup.tcl flow/parasitics.tcl $(PLACE_TCL) flow/scan.tcl \
    flow/synchronizers.tcl flow/reset_tree.tcl flow/spares.tcl $(LAYOUT_EXTRA) $(FDC_SDC),period $(CORE_PERIOD) repair $(SETUP_REPAIR)))
$(eval $(call stage_key,cts,$(PLACED_DB) flow/corners.tcl flow/parasitics.tcl $(CLOCK_TREE_TCL) flow/clock_trim.tcl $(CTS_TCL) flow/clock_report.tcl $(LAYOUT_EXTRA) $(FDC_SDC),period $(CORE_PERIOD) repair $(SETUP_REPAIR)))
$(eval $(call stage_key,route,$(CTS_DB) flow/corners.tcl flow/parasitics.tcl $(ROUTE_TCL) flow/clock_trim.tcl flow/clock_report.tcl $(ROUTE_EXTRA) $(FDC_SDC),period $(CORE_PERIOD)))
$(eval $(call stage_key,gds,$(ROUTED_DEF) flow/gds.py $(SRAM_LEF),gds))

# ===================================================================
# Synthesis
# ===================================================================
# The square derivative takes the base layout's netlist as it stands
ifdef SYNTH_FROM
$(SYNTH_NETLIST): $(SYNTH_FROM)/fdc.v
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(SYNTH_FROM)/. $(@D)/
else
$(SYNTH_NETLIST): $(FDC_BUILD)/synth.key
	rm -rf $(@D) && mkdir -p $(@D)
	DESIGN_JSON=$(DESIGN_JSON) SYNTH_DIR=$(@D) SDC_FILE=$(FDC_SDC) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_LOG_CHECK) $(@D)/synth.log
	$(PYTHON) scripts/unit_cells.py $@ --top fdc > $(@D)/unit_cells.rpt
	cat $(@D)/unit_cells.rpt
endif

# Synchronizer instances of the RTL, which placement, scan stitching and
# the synchronizer check take
$(SYNC_LIST): $(DESIGN_JSON) $(RTL_FILES) scripts/sync_list.py
	mkdir -p $(@D)
	$(PYTHON) scripts/sync_list.py --design $(DESIGN_JSON) --out $@

# ===================================================================
# Layout stages
# ===================================================================
$(FLOORPLAN_DB): $(FDC_BUILD)/floorplan.key
	rm -rf $(@D) && mkdir -p $(@D)
	FDC_STAGE_INPUT=$(SYNTH_NETLIST) FDC_STAGE_DIR=$(@D) \
	    $(LAYOUT_RUN) $(FLOORPLAN_TCL) > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	cat $(@D)/floorplan.rpt

$(PLACED_DB): $(FDC_BUILD)/place.key
	rm -rf $(@D) && mkdir -p $(@D)
	FDC_STAGE_INPUT=$(FLOORPLAN_DB) FDC_STAGE_DIR=$(@D) \
	    $(LAYOUT_RUN) $(PLACE_TCL) > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	head -5 $(@D)/timing.rpt

$(PLACED_DEF): $(PLACED_DB)

$(CTS_DB): $(FDC_BUILD)/cts.key
	rm -rf $(@D) && mkdir -p $(@D)
	FDC_STAGE_INPUT=$(PLACED_DB) FDC_STAGE_DIR=$(@D) \
	    $(LAYOUT_RUN) $(CTS_TCL) > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	cat $(@D)/slack.rpt $(@D)/clock_pins.rpt

$(ROUTED_DB): $(FDC_BUILD)/route.key
	rm -rf $(@D) && mkdir -p $(@D)
	FDC_STAGE_INPUT=$(CTS_DB) FDC_STAGE_DIR=$(@D) \
	    $(LAYOUT_RUN) $(ROUTE_TCL) > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	cat $(@D)/slack.rpt $(@D)/clock_pins.rpt
	test ! -s $(@D)/route_drc.rpt || { echo "route: violations left in $(@D)/route_drc.rpt"; exit 1; }

$(ROUTED_DEF): $(ROUTED_DB)

# ===================================================================
# GDS and picture
# ===================================================================
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
KIT_GDS      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(FINAL_GDS): $(FDC_BUILD)/gds.key
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py --def $(ROUTED_DEF) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    --lef $(SRAM_LEF) $(addprefix --gds ,$(KIT_GDS)) --out $@ > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	cat $(@D)/gds.log

# Small picture of the routed block
route-image: $(FDC_BUILD)/gds/fdc.png
$(FDC_BUILD)/gds/fdc.png: $(FINAL_GDS) flow/picture.py
	$(PYTHON_EXE) flow/picture.py --gds $(FINAL_GDS) --layers $(PLATFORM_DIR)/sky130hd.lyp --out $@

# ===================================================================
# Checks
# ===================================================================
EARLY_TOML ?= signoff/fdc.toml

early: $(PLACED_DEF)
	$(SIGNOFF) run $(EARLY_TOML) --early $(PLACED_DEF)

FLOORPLAN_LAYOUT ?= release
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --layout $(FLOORPLAN_LAYOUT) --sram-lef $(SRAM_LEF) \
    --setup flow/setup.tcl --pdn $(PDN_TCL) --chains $(FDC_BUILD)/place/scan_chains.rpt \
    --spares $(FDC_BUILD)/place/spares.txt

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF)

# Macro turned in the bad layouts, from and to
FLOORPLAN_BAD_MACRO  ?= u_bank0
FLOORPLAN_BAD_ORIENT ?= FS
FLOORPLAN_BAD_TURNED ?= N

# The check must fail on a layout with one macro turned from its row's
# orientation, a front-end pin moved to 5 um from the west corner, off
# its span of the south edge, and scan_out[7] taken from the last
# synchronizer stage of chain 7, whose first flop is moved to clk_core.
# Its chain report must fail too, with the first synchronizer stage of
# chain 7 moved to its end and a chain 6 flop moved into it. The second
# --chains replaces the good report.
check-floorplan-bad: $(PLACED_DEF)
	mkdir -p $(FDC_BUILD)/check
	first=$$(awk '$$1 == 7 { print $$4; exit }' $(FDC_BUILD)/place/scan_chains.rpt); \
	stage=$$(awk '$$1 == 7 && $$3 == "synchronizer" { name = $$4 } END { print name }' $(FDC_BUILD)/place/scan_chains.rpt); \
	out=$$(awk '/^ *- scan_out\[7\] / { for (i = 3; i + 2 <= NF; i++) if ($$(i + 1) == "X" && $$(i + 2) == ")") print $$i }' $(PLACED_DEF)); \
	sed -e '/^ *- $(FLOORPLAN_BAD_MACRO)\.u_macro /s/ $(FLOORPLAN_BAD_ORIENT) ;/ $(FLOORPLAN_BAD_TURNED) ;/' \
	    -e '/^ *- fe_valid /,/;/s/\(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) ) N/\1 ( 5000 \2 ) N/' \
	    $(PLACED_DEF) | FIRST="$$first" STAGE="$$stage" OUT="$$out" perl -p \
	    -e 's/ \( \Q$$ENV{FIRST}\E CLK \)//; s/^(\s*- clk_core \( PIN clk_core \))/$$1 ( $$ENV{FIRST} CLK )/;' \
	    -e 's/ \( \Q$$ENV{OUT}\E A \)//; s/(\( \Q$$ENV{STAGE}\E Q \))/$$1 ( $$ENV{OUT} A )/;' \
	    > $(FDC_BUILD)/check/bad.def
	cmp -s $(PLACED_DEF) $(FDC_BUILD)/check/bad.def && { echo "bad input unchanged"; exit 1; } || true
	awk '$$1 == 7 && $$3 == "synchronizer" && moved == "" { moved = $$0; next } \
	    $$1 == 6 && !mixed { $$1 = 7; mixed = 1 } { print } END { print moved }' \
	    $(FDC_BUILD)/place/scan_chains.rpt > $(FDC_BUILD)/check/bad_chains.rpt
	! cmp -s $(FDC_BUILD)/place/scan_chains.rpt $(FDC_BUILD)/check/bad_chains.rpt
	if $(FLOORPLAN_CHECK) --def $(FDC_BUILD)/check/bad.def --chains $(FDC_BUILD)/check/bad_chains.rpt \
	    > $(FDC_BUILD)/check/bad.log 2>&1; then \
	    cat $(FDC_BUILD)/check/bad.log; echo "check-floorplan passed a bad layout"; exit 1; fi
	grep -q "FAIL  orientation $(FLOORPLAN_BAD_MACRO).u_macro" $(FDC_BUILD)/check/bad.log
	grep -q "FAIL  pins fe_.*fe_valid" $(FDC_BUILD)/check/bad.log
	grep -q "FAIL  chain ends: .*layout chain 7 ends on synchronizer stage" $(FDC_BUILD)/check/bad.log
	grep -q "FAIL  chain ends: .*report chain 7 ends on synchronizer stage" $(FDC_BUILD)/check/bad.log
	grep -q "FAIL  chain clocks: .*layout chain 7 holds" $(FDC_BUILD)/check/bad.log
	grep -q "FAIL  chain clocks: .*report chain 7 holds" $(FDC_BUILD)/check/bad.log
	cat $(FDC_BUILD)/check/bad.log

IR_ESTIMATE = $(PYTHON) scripts/ir_estimate.py --def $(PLACED_DEF) --sram-lef $(SRAM_LEF) \
    --cell-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

ir-estimate: $(PLACED_DEF)
	$(IR_ESTIMATE)

# The estimate must fail with ten times the planned logic power
ir-estimate-bad: $(PLACED_DEF)
	if $(IR_ESTIMATE) --logic-mw 400; then echo "ir-estimate passed ten times the logic power"; exit 1; fi

# ===================================================================
# Equivalence of the placed netlist with the RTL
# ===================================================================
equiv: $(PLACED_DB)
	mkdir -p $(FDC_BUILD)/equiv
	$(PYTHON) scripts/strip_netlist.py $(FDC_BUILD)/place/fdc.v $(FDC_BUILD)/equiv/placed.v \
	    --port scan_out --cell sky130_fd_sc_hd__tapvpwrvgnd_1
	$(call equivalence_setup,$$(realpath $(FDC_BUILD))/equiv,$(RTL_FILES),$(FDC_BUILD)/equiv/placed.v,$(FDC_BUILD)/synth/stages)
	cd $$(realpath $(FDC_BUILD))/equiv && $(EQUIV_CHECK)

# Routed netlist against the RTL; the antenna diodes go with the taps
equiv-routed: $(ROUTED_DB)
	mkdir -p $(FDC_BUILD)/equiv_routed
	$(PYTHON) scripts/strip_netlist.py $(FINAL_NETLIST) $(FDC_BUILD)/equiv_routed/routed.v \
	    --port scan_out --cell sky130_fd_sc_hd__tapvpwrvgnd_1 --cell sky130_fd_sc_hd__diode_2
	$(call equivalence_setup,$$(realpath $(FDC_BUILD))/equiv_routed,$(RTL_FILES),$(FDC_BUILD)/equiv_routed/routed.v,$(FDC_BUILD)/synth/stages)
	cd $$(realpath $(FDC_BUILD))/equiv_routed && $(EQUIV_CHECK)

# The same with the output buffer of dm_data[0] an inverter, which must
# fail
equiv-routed-bad: $(ROUTED_DB)
	mkdir -p $(FDC_BUILD)/equiv_routed_bad
	$(PYTHON) scripts/strip_netlist.py $(FINAL_NETLIST) $(FDC_BUILD)/equiv_routed_bad/routed.v \
	    --port scan_out --cell sky130_fd_sc_hd__tapvpwrvgnd_1 --cell sky130_fd_sc_hd__diode_2
	perl -0pi -e 's/sky130_fd_sc_hd__buf_(\d+)( \S+ \(\.A\(\S+\),\s*)\.X\(dm_data\[0\]\)/sky130_fd_sc_hd__inv_$$1$$2.Y(dm_data[0])/' \
	    $(FDC_BUILD)/equiv_routed_bad/routed.v
	! cmp -s $(FDC_BUILD)/equiv_routed/routed.v $(FDC_BUILD)/equiv_routed_bad/routed.v
	$(call equivalence_setup,$$(realpath $(FDC_BUILD))/equiv_routed_bad,$(RTL_FILES),$(FDC_BUILD)/equiv_routed_bad/routed.v,$(FDC_BUILD)/synth/stages)
	if ( cd $$(realpath $(FDC_BUILD))/equiv_routed_bad && $(EQUIV_CHECK) ); then \
	    echo "equiv-routed passed a netlist with an inverted output"; exit 1; fi

# The proof must fail once the output buffer of dm_data[0] becomes an
# inverter
equiv-bad: $(PLACED_DB)
	mkdir -p $(FDC_BUILD)/equiv_bad
	$(PYTHON) scripts/strip_netlist.py $(FDC_BUILD)/place/fdc.v $(FDC_BUILD)/equiv_bad/placed.v \
	    --port scan_out --cell sky130_fd_sc_hd__tapvpwrvgnd_1
	perl -0pi -e 's/sky130_fd_sc_hd__buf_(\d+)( \S+ \(\.A\(\S+\),\s*)\.X\(dm_data\[0\]\)/sky130_fd_sc_hd__inv_$$1$$2.Y(dm_data[0])/' \
	    $(FDC_BUILD)/equiv_bad/placed.v
	! cmp -s $(FDC_BUILD)/equiv/placed.v $(FDC_BUILD)/equiv_bad/placed.v
	$(call equivalence_setup,$$(realpath $(FDC_BUILD))/equiv_bad,$(RTL_FILES),$(FDC_BUILD)/equiv_bad/placed.v,$(FDC_BUILD)/synth/stages)
	if ( cd $$(realpath $(FDC_BUILD))/equiv_bad && $(EQUIV_CHECK) ); then \
	    echo "equiv passed a netlist with an inverted output"; exit 1; fi

# ===================================================================
# Sign-off
# ===================================================================
# The command judges the routed layout. Its verdict and the own checks
# below all run, and the target fails if any of them failed.
SIGNOFF_CHECKS = check-scan check-scan-bad check-reset-known check-reset-known-bad \
    check-clock-slew check-clock-slew-bad check-clock-skew-bad check-floorplan-routed check-floorplan-routed-bad \
    equiv-routed equiv-routed-bad check-sync check-sync-bad reset-tree reset-tree-bad \
    check-spares check-spares-bad area-growth area-growth-bad power-breakdown power-breakdown-bad \
    register-power register-power-bad gate-duty-bad clock-inventory clock-inventory-bad \
    gate-enable-slack gate-enable-slack-bad frozen-footprint-bad bench-fast bench-fast-bad \
    bench-fast-reset bench-fast-reset-bad cases-grade-bad bench-late-reset bench-late-reset-bad bench-load-start \
    bench-load-start-bad port-table-bad sync-mtbf-bad-base

.PHONY: signoff signoff-run $(SIGNOFF_CHECKS)

signoff-run: $(FINAL_GDS)
	$(SIGNOFF) run signoff/fdc.toml
	$(SIGNOFF) run signoff/fdc_fast.toml

# The ECO rounds read the base's sign-off extraction, so they follow the
# base's sign-off run. The square derivative is laid out and signed off
# after release 3.0's configurations, and the hand-off views of all
# four come last.
ECO_CHECKS     = eco eco-check-bad eco-equiv eco-equiv-bad eco-trial eco-trial-check-bad eco-trial-equiv
HANDOFF_CHECKS = handoff-check handoff-check-bad

# SIGNOFF_FLAGS=--record keeps every run's figures in runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: $(FINAL_GDS)
	status=0; \
	$(SIGNOFF) run signoff/fdc.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/fdc_fast.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory check-sync-configs || status=1; \
	$(MAKE) --no-print-directory sq-gds || status=1; \
	$(SIGNOFF) run signoff/fdc_sq.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory sq-signoff-checks || status=1; \
	$(MAKE) --no-print-directory -k $(HANDOFF_CHECKS) || status=1; \
	exit $$status

# ===================================================================
# Own checks on the final netlist and layout
# ===================================================================
FINAL_NETLIST = $(FDC_BUILD)/route/fdc.v
CHECK_DIR     = $(FDC_BUILD)/check
ROUTED_CONNECTIONS = $(CHECK_DIR)/routed_connections.def
CELL_MODELS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
CHAIN_LENGTHS = awk '/^chain/ { printf "+length%s=%s ", $$2, $$4 }' $(FDC_BUILD)/place/scan_chains.rpt

# Scan shift through all eight chains
SCAN_SIM = $(NETLIST_SIM) $(CELL_MODELS) $(1) tests/netlist/scan_shift_tb.sv --top scan_shift_tb $$($(CHAIN_LENGTHS))

check-scan: $(ROUTED_DB)
	mkdir -p $(CHECK_DIR)
	$(call SCAN_SIM,$(FINAL_NETLIST)) > $(CHECK_DIR)/scan.log 2>&1 || { grep '^scan' $(CHECK_DIR)/scan.log; exit 1; }
	grep '^scan' $(CHECK_DIR)/scan.log
	grep -q '^scan: done' $(CHECK_DIR)/scan.log

# The shift must fail once the first scan flop's enable is tied low
check-scan-bad: $(ROUTED_DB)
	mkdir -p $(CHECK_DIR)
	perl -0pe "s/(sky130_fd_sc_hd__sdf\w+ [^;]*?\.SCE\()[^)]*\)/\$${1}1'b0)/" $(FINAL_NETLIST) > $(CHECK_DIR)/scan_bad.v
	! cmp -s $(FINAL_NETLIST) $(CHECK_DIR)/scan_bad.v
	if $(call SCAN_SIM,$(CHECK_DIR)/scan_bad.v) > $(CHECK_DIR)/scan_bad.log 2>&1; then \
	    echo "check-scan passed a broken chain"; exit 1; fi
	grep -q 'scan: chain [0-7] failed' $(CHECK_DIR)/scan_bad.log
	grep 'failed' $(CHECK_DIR)/scan_bad.log

# Control outputs known after reset, four-state from X
RESET_SIM = $(NETLIST_SIM) $(CELL_MODELS) $(1) tests/netlist/reset_known_tb.sv --top reset_known_tb

check-reset-known: $(ROUTED_DB)
	mkdir -p $(CHECK_DIR)
	$(call RESET_SIM,$(FINAL_NETLIST)) > $(CHECK_DIR)/reset.log 2>&1 || { grep '^reset' $(CHECK_DIR)/reset.log; exit 1; }
	grep '^reset' $(CHECK_DIR)/reset.log

# The run must fail once the output buffer of dm_valid reads X
check-reset-known-bad: $(ROUTED_DB)
	mkdir -p $(CHECK_DIR)
	perl -0pe "s/\.A\([^)]*\),(\s*)\.X\(dm_valid\)/.A(1'bx),\$${1}.X(dm_valid)/" $(FINAL_NETLIST) > $(CHECK_DIR)/reset_bad.v
	! cmp -s $(FINAL_NETLIST) $(CHECK_DIR)/reset_bad.v
	if $(call RESET_SIM,$(CHECK_DIR)/reset_bad.v) > $(CHECK_DIR)/reset_bad.log 2>&1; then \
	    echo "check-reset-known passed an unknown dm_valid"; exit 1; fi
	grep -q 'control outputs unknown' $(CHECK_DIR)/reset_bad.log
	grep '^reset' $(CHECK_DIR)/reset_bad.log

# Clock slew at every tree pin, each corner and mode
SLEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_LIB     = $(FDC_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SLEW_LAYOUT ?= release
SLEW_RUN = SLEW_LAYOUT=$(SLEW_LAYOUT) SLEW_CORNER=$(2) SLEW_DEF=$(1) SLEW_SRAM_LEF=$(SRAM_LEF) SLEW_SRAM_LIB=$(SRAM_LIB) SLEW_SDC=$(FDC_SDC) \
    SLEW_REPORT=$(3) openroad -exit -no_init -no_splash -threads 4 scripts/clock_slew.tcl

check-clock-slew: $(ROUTED_DB)
	mkdir -p $(CHECK_DIR)
	status=0; \
	for corner in $(SLEW_CORNERS); do \
	    rm -f $(CHECK_DIR)/clock_slew_$$corner.rpt; \
	    $(call SLEW_RUN,$(ROUTED_DEF),$$corner,$(CHECK_DIR)/clock_slew_$$corner.rpt) > $(CHECK_DIR)/clock_slew_$$corner.log 2>&1 || status=1; \
	    cat $(CHECK_DIR)/clock_slew_$$corner.rpt || status=1; \
	done; \
	exit $$status

# The check must fail once the leaf buffers of both trees are the smallest
# ones. The bad layout has its wiring taken out, because wires that end
# off the new cells' pins cannot be extracted, so it is timed with
# placement estimates.
check-clock-slew-bad: $(ROUTED_CONNECTIONS)
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/clock_slew_bad.rpt
	sed -E 's/^ *- (clkbuf_leaf_[0-9]+_\S+) sky130_fd_sc_hd__clkbuf_[0-9]+ /    - \1 sky130_fd_sc_hd__clkbuf_1 /' \
	    $(ROUTED_CONNECTIONS) > $(CHECK_DIR)/clock_slew_bad.def
	! cmp -s $(ROUTED_CONNECTIONS) $(CHECK_DIR)/clock_slew_bad.def
	if SLEW_PLACED=1 $(call SLEW_RUN,$(CHECK_DIR)/clock_slew_bad.def,ss_100C_1v60,$(CHECK_DIR)/clock_slew_bad.rpt) \
	    > $(CHECK_DIR)/clock_slew_bad.log 2>&1; then echo "check-clock-slew passed weak leaf buffers"; exit 1; fi
	grep -q '^FAIL' $(CHECK_DIR)/clock_slew_bad.rpt
	grep -m3 '^FAIL' $(CHECK_DIR)/clock_slew_bad.rpt

# The check must fail on skew once the root buffer behind one gate copy
# of the latest group (the input buffer u_ib1's write registers in run
# 041) is three sizes smaller; two sizes smaller read 0.359 ns, under the
# target. Placement estimates already put
# the unedited layout over the skew target, so the bad layout is timed
# with the routed layout's own extraction at ss instead, and that layout
# must pass first. The swapped cell keeps its pin names, so the routed
# parasitics still fit its nets.
SKEW_BAD_CELL   = clkbuf_0_u_ib1_u_cg_port_u_gate_west_south_gclk
SKEW_BAD_MASTER = sky130_fd_sc_hd__clkbuf_2

check-clock-skew-bad: $(ROUTED_CONNECTIONS)
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/clock_skew_routed.rpt $(CHECK_DIR)/clock_skew_bad.rpt
	$(call SLEW_RUN,$(ROUTED_DEF),ss_100C_1v60,$(CHECK_DIR)/clock_skew_routed.rpt) > $(CHECK_DIR)/clock_skew_routed.log 2>&1 \
	    || { cat $(CHECK_DIR)/clock_skew_routed.rpt; echo "check-clock-slew failed the routed layout"; exit 1; }
	grep '^latency clk_core' $(CHECK_DIR)/clock_skew_routed.rpt
	sed -E 's/^ *- ($(SKEW_BAD_CELL)) sky130_fd_sc_hd__clkbuf_16 /    - \1 $(SKEW_BAD_MASTER) /' \
	    $(ROUTED_CONNECTIONS) > $(CHECK_DIR)/clock_skew_bad.def
	! cmp -s $(ROUTED_CONNECTIONS) $(CHECK_DIR)/clock_skew_bad.def
	if SLEW_SPEF=$(CHECK_DIR)/clock_skew_routed.spef \
	    $(call SLEW_RUN,$(CHECK_DIR)/clock_skew_bad.def,ss_100C_1v60,$(CHECK_DIR)/clock_skew_bad.rpt) \
	    > $(CHECK_DIR)/clock_skew_bad.log 2>&1; then echo "check-clock-slew passed a late gated branch"; exit 1; fi
	grep -q '^FAIL  skew clk_core' $(CHECK_DIR)/clock_skew_bad.rpt
	grep '^latency clk_core\|^FAIL  skew\|pins over' $(CHECK_DIR)/clock_skew_bad.rpt

# Floorplan and scan targets on the routed layout. The check reads
# connections only, so its copy of the DEF has the wiring taken out.

$(ROUTED_CONNECTIONS): $(ROUTED_DEF)
	mkdir -p $(@D)
	awk '/^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && /^ *(\+ ROUTED|NEW) / { wiring = 1 } \
	    wiring { if (/; *$$/) { print "      ;"; wiring = 0 } next } { print }' $< > $@

check-floorplan-routed: $(ROUTED_CONNECTIONS)
	$(FLOORPLAN_CHECK) --def $(ROUTED_CONNECTIONS)

# The same faults as check-floorplan-bad, on the routed layout
check-floorplan-routed-bad: $(ROUTED_CONNECTIONS)
	first=$$(awk '$$1 == 7 { print $$4; exit }' $(FDC_BUILD)/place/scan_chains.rpt); \
	stage=$$(awk '$$1 == 7 && $$3 == "synchronizer" { name = $$4 } END { print name }' $(FDC_BUILD)/place/scan_chains.rpt); \
	out=$$(awk '/^ *- scan_out\[7\] / { for (i = 3; i + 2 <= NF; i++) if ($$(i + 1) == "X" && $$(i + 2) == ")") print $$i }' $(ROUTED_CONNECTIONS)); \
	sed -e '/^ *- $(FLOORPLAN_BAD_MACRO)\.u_macro /s/ $(FLOORPLAN_BAD_ORIENT) ;/ $(FLOORPLAN_BAD_TURNED) ;/' \
	    -e '/^ *- fe_valid /,/;/s/\(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) ) N/\1 ( 5000 \2 ) N/' \
	    $(ROUTED_CONNECTIONS) | FIRST="$$first" STAGE="$$stage" OUT="$$out" perl -p \
	    -e 's/ \( \Q$$ENV{FIRST}\E CLK \)//; s/^(\s*- clk_core \( PIN clk_core \))/$$1 ( $$ENV{FIRST} CLK )/;' \
	    -e 's/ \( \Q$$ENV{OUT}\E A \)//; s/(\( \Q$$ENV{STAGE}\E Q \))/$$1 ( $$ENV{OUT} A )/;' \
	    > $(CHECK_DIR)/routed_bad.def
	! cmp -s $(ROUTED_CONNECTIONS) $(CHECK_DIR)/routed_bad.def
	awk '$$1 == 7 && $$3 == "synchronizer" && moved == "" { moved = $$0; next } \
	    $$1 == 6 && !mixed { $$1 = 7; mixed = 1 } { print } END { print moved }' \
	    $(FDC_BUILD)/place/scan_chains.rpt > $(CHECK_DIR)/routed_bad_chains.rpt
	! cmp -s $(FDC_BUILD)/place/scan_chains.rpt $(CHECK_DIR)/routed_bad_chains.rpt
	if $(FLOORPLAN_CHECK) --def $(CHECK_DIR)/routed_bad.def --chains $(CHECK_DIR)/routed_bad_chains.rpt \
	    > $(CHECK_DIR)/routed_bad.log 2>&1; then \
	    cat $(CHECK_DIR)/routed_bad.log; echo "check-floorplan-routed passed a bad layout"; exit 1; fi
	grep -q "FAIL  orientation $(FLOORPLAN_BAD_MACRO).u_macro" $(CHECK_DIR)/routed_bad.log
	grep -q "FAIL  pins fe_.*fe_valid" $(CHECK_DIR)/routed_bad.log
	grep -q "FAIL  chain ends: .*layout chain 7 ends on synchronizer stage" $(CHECK_DIR)/routed_bad.log
	grep -q "FAIL  chain ends: .*report chain 7 ends on synchronizer stage" $(CHECK_DIR)/routed_bad.log
	grep -q "FAIL  chain clocks: .*layout chain 7 holds" $(CHECK_DIR)/routed_bad.log
	grep -q "FAIL  chain clocks: .*report chain 7 holds" $(CHECK_DIR)/routed_bad.log
	grep FAIL $(CHECK_DIR)/routed_bad.log

# ===================================================================
# Area growth by cause and the unit picture
# ===================================================================
AREA_GROWTH = $(PYTHON) scripts/area_growth.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
AREA_BAD    = $(FDC_BUILD)/check/area_bad

.PHONY: area-growth area-growth-bad unit-picture unit-picture-bad

area-growth: $(ROUTED_DEF)
	mkdir -p $(FDC_BUILD)/check
	$(AREA_GROWTH) --build $(FDC_BUILD) > $(FDC_BUILD)/check/area_growth.rpt || { cat $(FDC_BUILD)/check/area_growth.rpt; exit 1; }
	cat $(FDC_BUILD)/check/area_growth.rpt

# The breakdown must fail on a floorplan DEF whose first unit cell has a
# placement without orientation, and on a build without its tree stage
area-growth-bad: $(ROUTED_DEF)
	rm -rf $(AREA_BAD) && mkdir -p $(AREA_BAD)/floorplan
	for stage in synth place cts route views; do ln -s $$(realpath $(FDC_BUILD)/$$stage) $(AREA_BAD)/$$stage; done
	sed '0,/^\( *- u_[^ ]* [^ ]*\) ;$$/s//\1 + PLACED ( 0 0 ) ;/' \
	    $(FDC_BUILD)/floorplan/fdc.def > $(AREA_BAD)/floorplan/fdc.def
	! cmp -s $(FDC_BUILD)/floorplan/fdc.def $(AREA_BAD)/floorplan/fdc.def
	if $(AREA_GROWTH) --build $(AREA_BAD) > $(AREA_BAD)/unparsed.log 2>&1; then \
	    echo "area-growth passed a component line it cannot parse"; exit 1; fi
	grep -q 'unparsed placement' $(AREA_BAD)/unparsed.log
	cat $(AREA_BAD)/unparsed.log
	ln -sf $$(realpath $(FDC_BUILD)/floorplan/fdc.def) $(AREA_BAD)/floorplan/fdc.def
	rm $(AREA_BAD)/cts
	if $(AREA_GROWTH) --build $(AREA_BAD) > $(AREA_BAD)/missing.log 2>&1; then \
	    echo "area-growth passed a build without its tree stage"; exit 1; fi
	grep -q 'cannot read .*cts/fdc.def' $(AREA_BAD)/missing.log
	cat $(AREA_BAD)/missing.log

UNIT_PICTURE = $(PYTHON_EXE) flow/unit_picture.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF)

unit-picture: $(FDC_BUILD)/pictures/fdc_units.png
$(FDC_BUILD)/pictures/fdc_units.png: $(ROUTED_DEF) flow/unit_picture.py
	mkdir -p $(@D)
	$(UNIT_PICTURE) --def $(ROUTED_DEF) --spares $(FDC_BUILD)/place/spares.txt --synchronizers $(SYNC_LIST) --out $@

# The picture must fail on a DEF whose component section is empty
unit-picture-bad: $(ROUTED_DEF)
	mkdir -p $(FDC_BUILD)/check
	rm -f $(FDC_BUILD)/check/no_components.png
	{ awk '/^COMPONENTS/ { exit } { print }' $(ROUTED_DEF); printf 'COMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n'; } \
	    > $(FDC_BUILD)/check/no_components.def
	if $(UNIT_PICTURE) --def $(FDC_BUILD)/check/no_components.def --out $(FDC_BUILD)/check/no_components.png \
	    > $(FDC_BUILD)/check/no_components.log 2>&1; then echo "unit-picture drew a DEF without components"; exit 1; fi
	grep -q 'no components' $(FDC_BUILD)/check/no_components.log
	test ! -e $(FDC_BUILD)/check/no_components.png
	cat $(FDC_BUILD)/check/no_components.log

# Enable slack of every clock gate copy at the three periods, from sign-off's
# slow-corner extraction of the base layout, which the ECO revision of
# this release keeps unchanged
GATE_SLACK_SIGNOFF ?= build/signoff/fdc
GATE_SLACK_PERIODS ?= 13.0 12.5 10.0
GATE_SLACK_RUN = GATE_DEF=$(1) GATE_SPEF=$(GATE_SLACK_SIGNOFF)/parasitics/ss_100C_1v60.spef \
    GATE_SRAM_LEF=$(SRAM_LEF) GATE_SRAM_LIB=$(SRAM_LIB) GATE_SDC=$(2) GATE_REPORT=$(3) CORE_PERIOD=$(4) \
    openroad -exit -no_init -no_splash -threads 4 scripts/gate_enable_slack.tcl

.PHONY: gate-enable-slack gate-enable-slack-bad

gate-enable-slack: $(ROUTED_DB)
	mkdir -p $(CHECK_DIR)
	for period in $(GATE_SLACK_PERIODS); do \
	    rm -f $(CHECK_DIR)/gate_slack_$$period.rpt; \
	    $(call GATE_SLACK_RUN,$(ROUTED_DEF),$(FDC_SDC),$(CHECK_DIR)/gate_slack_$$period.rpt,$$period) \
	        > $(CHECK_DIR)/gate_slack_$$period.log 2>&1 || { tail -5 $(CHECK_DIR)/gate_slack_$$period.log; exit 1; }; \
	    tail -1 $(CHECK_DIR)/gate_slack_$$period.rpt; \
	done

# The report must fail when the constraints leave the enables untimed
gate-enable-slack-bad: $(ROUTED_DB)
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/gate_slack_bad.rpt
	{ cat $(FDC_SDC); echo 'set_false_path -to [get_pins */GATE]'; } > $(CHECK_DIR)/gate_slack_bad.sdc
	if $(call GATE_SLACK_RUN,$(ROUTED_DEF),$(CHECK_DIR)/gate_slack_bad.sdc,$(CHECK_DIR)/gate_slack_bad.rpt,13.0) \
	    > $(CHECK_DIR)/gate_slack_bad.log 2>&1; then echo "gate-enable-slack passed untimed enables"; exit 1; fi
	grep 'is not timed' $(CHECK_DIR)/gate_slack_bad.log | head -1

# ===================================================================
# Setup paths by unit and stage
# ===================================================================
# A trial at a new period runs with SETUP_REPAIR=0, so that the table
# shows the stages that the RTL must shorten rather than the cells that
# repair would size up.
PATH_MARGIN ?= 0.0
PATH_TITLE  ?= Setup paths of $(FDC_BUILD) at the slow corner, clk_core $(CORE_PERIOD) ns (generated by scripts/path_table.py, make path-table)

.PHONY: path-table path-table-bad trial-readings

path-table: $(CTS_DB)
	FDC_STAGE_DIR=$(FDC_BUILD)/cts PATH_DB=$(CTS_DB) PATH_OUT=$(FDC_BUILD)/paths.tsv PATH_MARGIN=$(PATH_MARGIN) \
	    $(LAYOUT_RUN) scripts/path_table.tcl > $(FDC_BUILD)/path_table.log 2>&1 || { tail -20 $(FDC_BUILD)/path_table.log; exit 1; }
	$(PYTHON) scripts/path_table.py $(FDC_BUILD)/paths.tsv --margin $(PATH_MARGIN) --title "$(PATH_TITLE)" > $(FDC_BUILD)/path_table.txt
	head -40 $(FDC_BUILD)/path_table.txt

# Gate enables, dm_ready, macro reads and crossings of the same layout
trial-readings: $(CTS_DB)
	PATH_DB=$(CTS_DB) READINGS_OUT=$(FDC_BUILD)/readings.txt \
	    $(LAYOUT_RUN) scripts/trial_readings.tcl > $(FDC_BUILD)/readings.log 2>&1 || { tail -20 $(FDC_BUILD)/readings.log; exit 1; }
	cat $(FDC_BUILD)/readings.txt

# The table must refuse a row that it cannot read
path-table-bad: $(FDC_BUILD)/paths.tsv
	mkdir -p $(FDC_BUILD)/check
	sed '2s/\t[^\t]*$$//' $(FDC_BUILD)/paths.tsv > $(FDC_BUILD)/check/bad_paths.tsv
	if $(PYTHON) scripts/path_table.py $(FDC_BUILD)/check/bad_paths.tsv --margin 0 --title bad > /dev/null 2>&1; then \
	    echo "path table read a cut row"; exit 1; fi
	echo "path-table-bad: a cut row is refused"

# ===================================================================
# Port slack table of the integration notes
# ===================================================================
# Sign-off's reports do not carry the run number, so it is given with
# the target (make port-table PORT_TABLE_RUN=034), which fails without
# it. The target writes into doc/, so it is run by hand after a sign-off
# run, and make signoff runs only its bad input.
PORT_TABLE_RUN   ?=
PORT_FAST_SETUP  ?= build/signoff/fdc-fast/timing/func/ss_100C_1v60/sta.tsv
PORT_BASE_SETUP  ?= build/signoff/fdc/timing/func/ss_100C_1v60/sta.tsv
PORT_BASE_HOLD   ?= build/signoff/fdc/timing/func/ff_n40C_1v95/sta.tsv
PORT_TABLE_BAD    = $(CHECK_DIR)/port_table_bad
PORT_TABLE        = $(PYTHON) scripts/port_table.py --fast-setup $(PORT_FAST_SETUP) --base-hold $(PORT_BASE_HOLD)

.PHONY: port-table port-table-bad

port-table:
	$(PORT_TABLE) --base-setup $(PORT_BASE_SETUP) --run "$(PORT_TABLE_RUN)" --out doc/port_slack.inc

# The table must fail on a base report without its dm_ready rows
port-table-bad:
	rm -rf $(PORT_TABLE_BAD) && mkdir -p $(PORT_TABLE_BAD)
	awk -F'\t' '{ for (i = 1; i <= NF; i++) if ($$i == "dm_ready") next; print }' $(PORT_BASE_SETUP) > $(PORT_TABLE_BAD)/sta.tsv
	! cmp -s $(PORT_BASE_SETUP) $(PORT_TABLE_BAD)/sta.tsv
	if $(PORT_TABLE) --base-setup $(PORT_TABLE_BAD)/sta.tsv --run 0 --out $(PORT_TABLE_BAD)/port_slack.inc \
	    > $(PORT_TABLE_BAD)/table.log 2>&1; then echo "port-table passed a report without dm_ready rows"; exit 1; fi
	grep -q 'no setup row for dm_ready' $(PORT_TABLE_BAD)/table.log
	test ! -e $(PORT_TABLE_BAD)/port_slack.inc
	cat $(PORT_TABLE_BAD)/table.log
