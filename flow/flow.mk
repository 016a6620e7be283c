# ===================================================================
# flow.mk : synthesis, floorplan, placement and checks of fdc
# ===================================================================

include tools/tools.mk

PYTHON      ?= python3
SIGNOFF     ?= signoff
DESIGN_JSON ?= design.json
CORE_PERIOD ?= 13.0
FDC_BUILD   ?= build/fdc
FDC_SDC     := flow/constraints/fdc.sdc
SRAM_LEF     = $(FDC_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INC     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)
RTL_HEADERS := $(foreach dir,$(RTL_INC),$(wildcard $(dir)/*.svh $(dir)/*.vh))

SYNTH_NETLIST = $(FDC_BUILD)/synth/fdc.v
FLOORPLAN_DB  = $(FDC_BUILD)/floorplan/fdc.odb
PLACED_DB     = $(FDC_BUILD)/place/fdc.odb
PLACED_DEF    = $(FDC_BUILD)/place/fdc.def

export FDC_BUILD FDC_SDC CORE_PERIOD

.PHONY: synth floorplan place early check-floorplan check-floorplan-bad equiv equiv-bad ir-estimate ir-estimate-bad layout-image FORCE

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place:     $(PLACED_DB)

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
$(eval $(call stage_key,floorplan,$(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(FDC_SDC),period $(CORE_PERIOD) width $(CORE_WIDTH)))
$(eval $(call stage_key,place,$(FLOORPLAN_DB) flow/setup.tcl flow/place.tcl flow/scan.tcl $(FDC_SDC),period $(CORE_PERIOD)))

# ===================================================================
# Synthesis
# ===================================================================
$(SYNTH_NETLIST): $(FDC_BUILD)/synth.key
	rm -rf $(@D) && mkdir -p $(@D)
	DESIGN_JSON=$(DESIGN_JSON) SYNTH_DIR=$(@D) SDC_FILE=$(FDC_SDC) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_LOG_CHECK) $(@D)/synth.log
	$(PYTHON) scripts/unit_cells.py $@ --top fdc > $(@D)/unit_cells.rpt
	cat $(@D)/unit_cells.rpt

# ===================================================================
# Layout stages
# ===================================================================
$(FLOORPLAN_DB): $(FDC_BUILD)/floorplan.key
	rm -rf $(@D) && mkdir -p $(@D)
	FDC_STAGE_INPUT=$(SYNTH_NETLIST) FDC_STAGE_DIR=$(@D) \
	    $(LAYOUT_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	cat $(@D)/floorplan.rpt

$(PLACED_DB): $(FDC_BUILD)/place.key
	rm -rf $(@D) && mkdir -p $(@D)
	FDC_STAGE_INPUT=$(FLOORPLAN_DB) FDC_STAGE_DIR=$(@D) \
	    $(LAYOUT_RUN) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	head -5 $(@D)/timing.rpt

$(PLACED_DEF): $(PLACED_DB)

# Picture of the placed block
layout-image: $(FDC_BUILD)/place/fdc.png
$(FDC_BUILD)/place/fdc.png: $(PLACED_DEF) flow/image.tcl
	FDC_SRAM_LEF=$(SRAM_LEF) FDC_IMAGE_DEF=$(PLACED_DEF) FDC_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/image.tcl > $(FDC_BUILD)/place/image.log 2>&1
	test -s $@

# ===================================================================
# Checks
# ===================================================================
early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/fdc.toml --early $(PLACED_DEF)

FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --netlist $(SYNTH_NETLIST) --sram-lef $(SRAM_LEF) \
    --setup flow/setup.tcl --pdn flow/pdn.tcl --chains $(FDC_BUILD)/place/scan_chains.rpt

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF)

# The check must fail on a layout with a bank upright and a front-end pin
# moved off its span of the south edge.
check-floorplan-bad: $(PLACED_DEF)
	mkdir -p $(FDC_BUILD)/check
	sed -e '/^ *- u_bank0\.u_macro /s/ FS ;/ N ;/' \
	    -e '/^ *- fe_valid /,/;/s/\(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) ) N/\1 ( 5000 \2 ) N/' \
	    $(PLACED_DEF) > $(FDC_BUILD)/check/bad.def
	cmp -s $(PLACED_DEF) $(FDC_BUILD)/check/bad.def && { echo "bad input unchanged"; exit 1; } || true
	if $(FLOORPLAN_CHECK) --def $(FDC_BUILD)/check/bad.def > $(FDC_BUILD)/check/bad.log 2>&1; then \
	    cat $(FDC_BUILD)/check/bad.log; echo "check-floorplan passed a bad layout"; exit 1; fi
	grep -q "FAIL  orientation u_bank0.u_macro" $(FDC_BUILD)/check/bad.log
	grep -q "FAIL  pins fe_.*fe_valid" $(FDC_BUILD)/check/bad.log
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
