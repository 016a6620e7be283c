# ===================================================================
# eco.mk : timing ECO of fdc at the raised core clock
# ===================================================================

ECO_PERIOD = 12.5
ECO_BUILD  = build/fdc_eco
ECO_DIR    = $(ECO_BUILD)/eco
ECO_DB     = $(ECO_DIR)/fdc.odb
ECO_DEF    = $(ECO_DIR)/fdc.def
ECO_GDS    = $(ECO_BUILD)/gds/fdc.gds

.PHONY: eco eco-gds eco-signoff eco-timing

eco:     $(ECO_DB)
eco-gds: $(ECO_GDS)

# ===================================================================
# ECO rounds on the routed base database
# ===================================================================
# The base database is only read, and the base build keeps its period.
$(ECO_DB): $(ROUTED_DB) flow/eco.tcl flow/corners.tcl flow/clock_report.tcl $(FDC_SDC)
	rm -rf $(@D) && mkdir -p $(@D)
	CORE_PERIOD=$(ECO_PERIOD) FDC_STAGE_INPUT=$(ROUTED_DB) FDC_STAGE_DIR=$(@D) \
	    $(LAYOUT_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	cat $(@D)/eco_rounds.rpt $(@D)/slack.rpt

$(ECO_DEF): $(ECO_DB)

# ===================================================================
# GDS
# ===================================================================
$(ECO_GDS): $(ECO_DEF) flow/gds.py $(SRAM_LEF)
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py --def $(ECO_DEF) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    --lef $(SRAM_LEF) $(addprefix --gds ,$(KIT_GDS)) --out $@ > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	cat $(@D)/gds.log

# ===================================================================
# Sign-off of the ECO revision
# ===================================================================
eco-timing: $(ECO_GDS)
	$(SIGNOFF) run signoff/fdc_eco.toml --only timing

eco-signoff: $(ECO_GDS)
	$(SIGNOFF) run signoff/fdc_eco.toml
